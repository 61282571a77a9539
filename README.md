# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: SIGNOFF PASS, not signed off.** Release 1.8.2 (tag `v1.8.2`,
release run r49: layout and sign-off from a clean checkout of 7ebfd0d)
gives SIGNOFF PASS with every goal met. The project's own `make rc_check`
(66.2% against 90%) and `make clock_check` (tree-stage spread 0.677 ns
against 0.25 ns, 1,909 clock cells against 1,300) fail as listed in
`signoff/pending`, so the block is not signed off. Release 1.8.2 keeps
release 1.8.1's RTL, placement and clock tree stage. Its RC table gives
each layer the capacitance of an isolated and of a dense wire, which the
router prices by the neighbours in the global route, and the clock tree
and global-route margins follow the losses of the first run with it
(`runs/r47_wire_density.rst`, `runs/r48_release.rst`,
`runs/r49_release.rst`).

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.8.2, run r49 (2963.78 x 1863.20 um): table banks
and the subject buffer in the lower macro row, matrix copies and the query
buffer in the upper row, the extender in the spine between them, and the
hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the release run r49 (layout and sign-off of commit 7ebfd0d).
Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from
extracted parasitics with 5% OCV. The SRAMs have a typical view only, so
paths through them and power are estimates. A second seed of release
1.8.2 is given in `runs/r49_release.rst`.

| Target | Specification or release target | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty; setup at least +2.037 ns | met, +2.664 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, +0.060 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,459 to 1,460 flops; scan shift simulation passes |
| Clock skew | at most 0.40 ns at sign-off | met, 0.333 ns |
| Port skew | at most 0.25 ns at sign-off | met, 0.103 ns |
| Clock tree, spread | arrivals within 0.25 ns at ss at the tree stage | not met: 0.677 ns (trimmed after routing) |
| Clock tree, insertion | mean at most 3.8 ns at ss, routed | met, 3.685 ns |
| Clock tree, cells | at most 1,300 on `clk` | not met: 1,909 |
| Clock power | at most 18.9 mW over the throughput window (13.0 mW over the whole run to release 1.6) | met, 18.82 mW |
| Power | at most 177.8 mW over the throughput window (149.0 mW over the whole run to release 1.6) | met, 173.67 mW (estimate) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2; outline and pin settings unchanged, pins compared with r45 in `doc/integration.rst` |
| Layers | signals met1 to met4 | `routing` passes |
| Static IR drop | 3% per rail | 0.83% at 174 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28, every extension in the window full length |
| Workload activity | every X-drop lane and matrix port toggles in the power window | met, least row at twice its floor (`make lane_toggles`); release 1.6's workload fails |
| Size | about 34,000 cells; at most 44,298 placed | 42,589 placed |
| DRC and LVS | clean | clean |
| Electrical | slew and capacitance within the SDC's limits | met |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 29 of 30 and 19 of 20 mutants |
| Clock gates | proven equal to the ungated design | all 19 proven against release 1.4's RTL; 13 enable mutants fail (`make gate_proofs`, run r36) |
| Clock pin slew | at most 140 ps at tt (release aim) | met, 137.7 ps (sign-off limit 150) |
| Stage margins | `make margin_check` | met (largest losses -0.004, 0.209, 0.094, 0.000 ns against margins of 0.46, 0.48, 0.33, 0.10 ns) |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 66.2% |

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

- Clock cells on `clk` 1,909 against 1,300, and the tree-stage spread 0.677 ns against 0.25 ns (`signoff/pending`, `runs/r49_release.rst`).
- At placement seed 3 the same flow draws 19.32 mW in the clock network over the window, over the goal of 18.9 mW, with 405 delay cells from the clock ECO and 3.857 ns of mean insertion; seed 2 is the release layout, and its clock network keeps 0.08 mW to the goal (`runs/r49_release.rst`).
- The clock root drove the two trunks at 0.69 ns of slew at ss in release 1.8.1 (limit 0.75), whose tree release 1.8.2 keeps; the tree stage does not split the root (`runs/r45_release.rst`).
- RC table: 66.2% of nets within 10% against 90% (`signoff/pending`). One value per layer cannot follow a net's neighbours (`runs/r08_rc_table.rst`, `runs/r46_rc_fit.rst`); the shares for isolated and dense wires give 65.4% to 66.7% over six routes of release 1.8.2's table, and the estimate still ignores via capacitance (`runs/r47_wire_density.rst`, `runs/r48_release.rst`, `runs/r49_release.rst`).
- Mutants 24 and 92 survive and rest on arguments (`doc/verification.rst`).
- The register block's reset race is mended by design and shown by a register listing; the flow has no simulation with the layout's delays to show it fail (`runs/r42_rtl_repairs.rst`).
- The gate proofs hold with `scan_en` low and a window reach of 64; the netlists are compared with the RTL by the equivalence check, not with release 1.4 (`runs/r36_gate_proofs.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
- A 100 MHz grade had 20 ps of setup slack on release 1.6's layout, with ripple-carry adders behind the worst paths; it was not timed on release 1.8.2's (`runs/r40_grade_study.rst`).
