# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: not signed off.** Release 1.2 (tag `v1.2`, commit f22995c, release
run r22 from a clean checkout) is the routed layout of release 1.1 with a
functional ECO that makes a write cut by a reset whole or absent.
`make signoff` gave SIGNOFF PASS for both levels, the release 1.1 database
(`signoff/hsp_engine.toml`) and the ECO (`signoff/hsp_engine_eco1.toml` at f22995c,
with its `[frozen]` table, targets and fault), with `record` confirming the
figures of runs r15 and r21. Every project check passed but the RC table
(`rc_check`), which stays listed in `signoff/pending`, so the block is not
signed off (`runs/r22_release.rst`).

Since then the release 1.2 RTL and bench are folded into `rtl/` and `tb/`,
and the layout is rebuilt by the whole flow from these sources for release
1.3. Until that layout is signed off, the figures below are those of
release 1.2; it is rebuilt from commit f22995c with `make all`, `make eco`
and `make signoff`.

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.2, the ECO's layout of runs r21 and r22 (2963.78 x 1863.20 um):
table banks and the subject buffer in the lower macro row, matrix copies and
the query buffer in the upper row, the extender in the spine between them,
and the hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the ECO's sign-off in the release run r22 (tag `v1.2`, commit
f22995c), which equal those of run r21, unless a row names another run. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold,
from extracted parasitics with 5% OCV. The SRAMs have a typical view only,
so paths through them and power are estimates.

| Target | Specification | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty | met, +2.038 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, +0.070 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,445 to 1,451 flops; scan shift simulation passes |
| Clock tree | spread of arrivals at most 0.25 ns at ss | not met: skew 0.533 ns, insertion 4.73 ns |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met; port skew 0.174 ns |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2; 49.0% after routing |
| Pins, layers | pins on the bottom and left edges; signals met1 to met4 | held by the ECO's `[frozen]` table; `routing` passes |
| Static IR drop | 3% per rail | 0.79% at 154 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28 |
| Size | about 34,000 cells | 32,322 after synthesis, 44,298 placed |
| DRC and LVS | clean | clean |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 28 of 30 and 19 of 20 mutants |
| Functional ECO | whole-or-absent writes under reset; at most 350 cells changed, none moved, setup and hold kept | 286 cells changed, 0 moved, 673 nets rerouted; fails on the 1.1 RTL, passes on the patched RTL and the ECO netlist |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 63.5% (release 1.1 stages) |

## Building

The project needs the installed `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, Yosys, OpenROAD, KLayout and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run`): bench, coverage and mutants, the flow through placement with its equivalence, the early sign-off and the floorplan, scan and four-state checks |
| `make all` | The layout from synthesis to GDS in `build/pnr/` |
| `make views` | Hand-off views of the layout in `build/views` |
| `make signoff` | Sign-off and the project's own checks |

A stage is redone only when the content of its inputs changes, and `build/`
is never committed. The releases are listed in `doc/release_notes.rst`, the
runs in `runs/README.rst`, and the design in `doc/`.

## Open items

- RC table: 63.5% of nets within 10% against 90%, after three attempts (`signoff/pending`, `runs/r08_rc_table.rst`).
- Clock tree: skew 0.533 ns against the 0.25 ns aim. Release 1.1's tree has 4.40 to 4.98 ns of insertion at ss, 0.8 ns more than 1.0's, 0.530 ns of skew against 0.445, and 0.22 ns less setup slack; the ECO leaves it unchanged (`runs/r11_clock_tree.rst`, `runs/r18_clock_trials.rst`).
- Core reset wire from the bypass mux to its tree root: 13 repair buffers, 3.1 ns at ss (`runs/r15_signoff.rst`).
- Mutant survivors rest on arguments, not proofs (`doc/verification.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
