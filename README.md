# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: SIGNOFF PASS, not signed off.** Release 1.7 (tag `v1.7`,
release run r41 from a clean checkout of 202fc6c) gave SIGNOFF PASS with
every goal met, but two of the project's own checks fail, so by the
project's rule the block is not signed off: `make rc_check` (63.0% of
nets within 10%, against 90%) and `make clock_check` (tree-stage spread
0.698 ns, mean insertion 3.865 ns, 1,939 clock cells). Both are listed in
`signoff/pending` with the clock-pin slew aim. Release 1.7 changes how
power is measured: the workload now exercises every X-drop lane
(`make lane_toggles`), and sign-off takes power over the throughput
window instead of the whole run. The block draws 173.26 mW with 18.61 mW
in its clock network in sustained traffic (145.16 and 12.79 mW over the
whole run), against goals restated at the same margin (177.8 and 18.9 mW,
from 149.0 and 13.0). The routed DEF is release 1.6's, byte for byte. See
`runs/r41_release.rst`.

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.7, run r41, the same as release 1.6's (2963.78 x 1863.20 um): table banks
and the subject buffer in the lower macro row, matrix copies and the query
buffer in the upper row, the extender in the spine between them, and the
hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the release run r41 (commit 202fc6c, which the tag `v1.7`
carries with the grade study, the documents and the record). Slack is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from extracted
parasitics with 5% OCV. The SRAMs have a typical view only, so paths
through them and power are estimates. Release 1.7 keeps release 1.6's
goals apart from the two power goals, which are restated for the power
window. Second-seed figures come from run r37 on the same flow.

| Target | Specification or release target | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty; setup at least +2.037 ns | met, +2.520 ns (func; +3.125 at a second seed) |
| Hold | met at ff, 50 ps uncertainty | met, +0.059 ns; the ECO's view loses 0.001 ns to sign-off |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,451 to 1,452 flops; scan shift simulation passes |
| Clock skew | at most 0.40 ns at sign-off | met, 0.296 ns (0.306 at a second seed) |
| Port skew | at most 0.25 ns at sign-off | met, 0.150 ns (0.102 at a second seed) |
| Clock tree, spread | arrivals within 0.25 ns at ss at the tree stage | not met: 0.698 ns (trimmed after routing) |
| Clock tree, insertion | mean at most 3.8 ns at ss, routed | not met: 3.865 ns; `s_axi_aclk` 0.077 ns from `clk` (aim 0.1) |
| Clock tree, cells | at most 1,300 on `clk` | not met: 1,939 |
| Clock power | at most 18.9 mW over the throughput window (13.0 mW over the whole run to release 1.6) | met, 18.61 mW (12.79 over the whole run) |
| Power | at most 177.8 mW over the throughput window (149.0 mW over the whole run to release 1.6) | met, 173.26 mW (estimate; 145.16 over the whole run) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2; pin order and abstract pins equal release 1.5.1's |
| Layers | signals met1 to met4 | `routing` passes |
| Static IR drop | 3% per rail | 0.83% at 173 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28, every extension in the window full length |
| Workload activity | every X-drop lane and matrix port toggles in the power window | met, least row at twice its floor (`make lane_toggles`); release 1.6's workload fails |
| Size | about 34,000 cells; at most 44,298 placed | 42,430 placed |
| DRC and LVS | clean | clean |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 28 of 30 and 19 of 20 mutants |
| Clock gates | proven equal to the ungated design | all 19 proven against release 1.4's RTL; 13 enable mutants fail (`make gate_proofs`, run r36) |
| Clock pin slew | at most 140 ps at tt (release aim) | not met after three attempts: 145.4 ps (141.5 at a second seed; sign-off limit 150) |
| Stage margins | `make margin_check` | met at both seeds (largest losses 0.206, 0.178, 0.194, 0.001 ns) |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 63.0% |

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

- Clock cells on `clk` 1,939 against 1,300, the tree-stage spread 0.698 ns against 0.25 ns, and the mean insertion 3.865 ns against 3.8 ns, which the clock ECO's delay cells raise (`signoff/pending`, `runs/r41_release.rst`).
- Clock-pin slew 145.4 ps at tt against the release aim of 140 ps, after three attempts; the last met it at both seeds but took whole-run clock power to 13.52 mW at one (`runs/r37_stage_margins.rst`).
- RC table: 63.0% of nets within 10% against 90%, after three attempts (`signoff/pending`, `runs/r08_rc_table.rst`).
- Mutant 29 is equivalent at the ports, and 24 and 92 rest on arguments (`doc/verification.rst`).
- The gate proofs hold with `scan_en` low and a window reach of 64; the netlists are compared with the RTL by the equivalence check, not with release 1.4 (`runs/r36_gate_proofs.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
- The power goals hold the window only, with 1.5% of margin on the clock network (0.29 mW); the clock network at a second seed drew 0.1 mW more over the whole run (r37), and no whole sign-off ran at that seed (`runs/r39_power_window.rst`).
- A 100 MHz grade has 20 ps of setup slack on this layout and 90 MHz 1.12 ns, with ripple-carry adders in the ingress credits, the X-drop prefix sums and the extension control behind the worst paths (`runs/r40_grade_study.rst`).
