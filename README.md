# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: not signed off.** Release 1.5 (tag `v1.5`, release run r32
from a clean checkout of f9a3c8e) gates the clock of 1,832 registers that
loaded at every edge without need, and lets the clock balance keep its
best round and set the AXI root chain again. Clock power falls from 14.28
to 12.64 mW and block power from 150.76 to 144.26 mW, both within their
goals. `make signoff` gave SIGNOFF FAIL on the goals only: the sign-off
clock skew is 0.475 ns against 0.40 ns (listed in `signoff/pending`), and
two pending rows named power goals that now pass (removed after the run,
which was not repeated). Of the project's checks the RC table, the clock
check (tree-stage spread and clock cells) and the stage margins fail, all
listed (`runs/r32_release.rst`).

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.4, run r28, not drawn again for release 1.5 (2963.78 x 1863.20 um): table banks
and the subject buffer in the lower macro row, matrix copies and the query
buffer in the upper row, the extender in the spine between them, and the
hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the release run r32 (commit f9a3c8e, whose flow and sources the
tag `v1.5` keeps; the tag adds documents and the record). Slack is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from extracted
parasitics with 5% OCV. The SRAMs have a typical view only, so paths
through them and power are estimates.

| Target | Specification or release target | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty; release 1.5: setup at least +2.037 ns | met, +2.349 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, +0.063 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,451 to 1,452 flops; scan shift simulation passes |
| Clock skew | at most 0.40 ns at sign-off (release 1.4: 0.395) | not met: 0.475 ns (0.455 at a second seed) |
| Port skew | at most 0.25 ns at sign-off (release 1.4: 0.154) | met, 0.152 ns (0.151 at a second seed) |
| Clock tree, spread | arrivals within 0.25 ns at ss at the tree stage | not met: 0.633 ns (0.494 at global route, 0.469 routed) |
| Clock tree, insertion | mean at most 3.8 ns at ss, routed | met, 3.773 ns; `s_axi_aclk` 0.056 ns from `clk` (aim 0.1) |
| Clock tree, cells | at most 1,300 on `clk` | not met: 1,765 |
| Clock power | at most 13.0 mW at the workload (release 1.4: 14.28) | met, 12.64 mW (12.19 at a second seed) |
| Power | at most 149.0 mW at the workload (release 1.4: 150.76) | met, 144.26 mW (estimate) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2, pins and macros as in release 1.2 |
| Layers | signals met1 to met4 | `routing` passes |
| Static IR drop | 3% per rail | 0.76% at 144 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28 |
| Size | about 34,000 cells; at most 44,298 placed | 42,168 placed |
| DRC and LVS | clean | clean |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 28 of 30 and 19 of 20 mutants |
| Clock pin slew | at most 140 ps at tt (release aim) | not met: 145.3 ps (sign-off limit 150) |
| Stage margins | `make margin_check` | not met: clock-tree and global-route margins short of 3 endpoints |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 62.7% |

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

- Sign-off clock skew 0.475 ns against 0.40 ns: with the new gates the global-route balance stalls at its third round, since a delay cell goes in by a subtree's mean and the smallest delay step is larger than the window (`signoff/pending`, design review rows 43 and 44, `runs/r31_balance_trials.rst`).
- Clock cells on `clk` 1,765 against 1,300, and the tree-stage spread 0.633 ns against 0.25 ns (`signoff/pending`).
- Stage margins: `make margin_check` fails on r32 at the clock-tree and global-route stages; the margins were not derived again for the gated RTL (`signoff/pending`).
- Clock-pin slew 145.3 ps at tt against the release aim of 140 ps; a tighter tree limit reached 131.5 ps but cost 0.55 mW (`runs/r31_balance_trials.rst`).
- RC table: 62.7% of nets within 10% against 90%, after three attempts (`signoff/pending`, `runs/r08_rc_table.rst`).
- Mutant 29 is equivalent at the ports, 24 and 92 rest on arguments, and the testbench is locked (`doc/verification.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
- The integration notes' tables still carry release 1.4's figures (run r28), and the layout picture is r28's.
