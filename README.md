# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: SIGNOFF FAIL, not signed off.** Release 1.8 (tag `v1.8`,
release run r43: layout from a clean checkout of 6c0cac3, sign-off at
4d43fcf, which adds testbench and document changes only) meets every
goal, but sign-off's `electrical` check fails: two loads of one clock tap
net see 0.7501 ns of slew at ss against the SDC's 0.75 ns. The project's
own `make rc_check` (63.2% against 90%) and `make clock_check` (tree-stage
spread 0.838 ns, mean insertion 4.000 ns, 2,007 clock cells) fail as
listed in `signoff/pending`. Release 1.8 mends four RTL faults against the
interface: the hit counters count at the port, no hit beat is taken
behind a close that wraps the base, STATUS never shows clearing without
busy, and the register block commits each request a cycle after deciding
it, so a core reset cannot split a response from what was performed. See
`runs/r42_rtl_repairs.rst` and `runs/r43_release.rst`.

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.8, run r43 (2963.78 x 1863.20 um): table banks
and the subject buffer in the lower macro row, matrix copies and the query
buffer in the upper row, the extender in the spine between them, and the
hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the release run r43 (layout of commit 6c0cac3, sign-off at
4d43fcf). Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold,
from extracted parasitics with 5% OCV. The SRAMs have a typical view only,
so paths through them and power are estimates. Second-seed figures come
from run r37 on release 1.6's layout.

| Target | Specification or release target | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty; setup at least +2.037 ns | met, +2.368 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, +0.051 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,459 to 1,460 flops; scan shift simulation passes |
| Clock skew | at most 0.40 ns at sign-off | met, 0.341 ns |
| Port skew | at most 0.25 ns at sign-off | met, 0.120 ns |
| Clock tree, spread | arrivals within 0.25 ns at ss at the tree stage | not met: 0.838 ns (trimmed after routing) |
| Clock tree, insertion | mean at most 3.8 ns at ss, routed | not met: 4.000 ns |
| Clock tree, cells | at most 1,300 on `clk` | not met: 2,007 |
| Clock power | at most 18.9 mW over the throughput window (13.0 mW over the whole run to release 1.6) | met, 18.76 mW |
| Power | at most 177.8 mW over the throughput window (149.0 mW over the whole run to release 1.6) | met, 173.61 mW (estimate) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2; outline and pin settings unchanged, pins not compared for r43 |
| Layers | signals met1 to met4 | `routing` passes |
| Static IR drop | 3% per rail | 0.83% at 174 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28, every extension in the window full length |
| Workload activity | every X-drop lane and matrix port toggles in the power window | met, least row at twice its floor (`make lane_toggles`); release 1.6's workload fails |
| Size | about 34,000 cells; at most 44,298 placed | 42,593 placed |
| DRC and LVS | clean | clean |
| Electrical | slew and capacitance within the SDC's limits | not met: two loads of the tap net `clock_tap15740` at 0.7501 ns of slew at ss against 0.75 ns |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 29 of 30 and 19 of 20 mutants |
| Clock gates | proven equal to the ungated design | all 19 proven against release 1.4's RTL; 13 enable mutants fail (`make gate_proofs`, run r36) |
| Clock pin slew | at most 140 ps at tt (release aim) | not met after three attempts: 148.4 ps (sign-off limit 150) |
| Stage margins | `make margin_check` | met (largest losses 0.378, 0.282, 0.192, 0.000 ns against margins of 0.46, 0.37, 0.22, 0.10 ns) |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 63.2% |

## Building

The project needs the installed `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, Yosys, OpenROAD, KLayout and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run`): bench, coverage and mutants, the flow through placement with its equivalence, the early sign-off, the floorplan, scan and four-state checks, the clock gate proofs and the lane toggle cases |
| `make all` | The layout from synthesis to GDS in `build/pnr/` |
| `make views` | Hand-off views of the layout in `build/views` |
| `make signoff` | Sign-off and the project's own checks |

A stage is redone only when the content of its inputs changes, and `build/`
is never committed. The releases are listed in `doc/release_notes.rst`, the
runs in `runs/README.rst`, and the design in `doc/`.

## Open items

- Sign-off fails `electrical` by 0.1 ps of slew at two loads of one clock tap net; two fixes in the clock ECO were tried and dropped (`runs/r42_rtl_repairs.rst`, trials d and e).
- Clock cells on `clk` 2,007 against 1,300, the tree-stage spread 0.838 ns against 0.25 ns, and the mean insertion 4.000 ns against 3.8 ns, which the clock ECO's delay cells raise (`signoff/pending`, `runs/r43_release.rst`).
- The clock network keeps 0.14 mW (0.8%) to its goal in the window with the clock ECO aiming at 0.34 ns; at 0.30 ns it drew 19.02 mW (`runs/r42_rtl_repairs.rst`). No second seed ran for release 1.8.
- Clock-pin slew 148.4 ps at tt against the release aim of 140 ps, after three attempts (`runs/r37_stage_margins.rst`).
- RC table: 63.2% of nets within 10% against 90%, after three attempts (`signoff/pending`, `runs/r08_rc_table.rst`).
- Mutants 24 and 92 survive and rest on arguments (`doc/verification.rst`).
- The register block's reset race is mended by design and shown by a register listing; the flow has no simulation with the layout's delays to show it fail (`runs/r42_rtl_repairs.rst`).
- The integration notes' tables and figures describe release 1.7's layout (r38, r41); r43's main figures are in its header and its record (`doc/integration.rst`, `runs/r43_release.rst`).
- The gate proofs hold with `scan_en` low and a window reach of 64; the netlists are compared with the RTL by the equivalence check, not with release 1.4 (`runs/r36_gate_proofs.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
- A 100 MHz grade had 20 ps of setup slack on release 1.6's layout, with ripple-carry adders behind the worst paths; it was not timed on release 1.8's (`runs/r40_grade_study.rst`).
