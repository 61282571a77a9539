# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: not signed off.** Release 1.3 (tag `v1.3`, release run r24 from
a clean checkout) rebuilds the block from sources with release 1.2's change
to writes cut by a reset folded in, with a clock tree built by the flow
from the sinks (`flow/clock_tree.tcl`) and about 5 mW less power.
`make signoff` gave SIGNOFF OPEN: 27 checks pass, and the goals fail only
on the sign-off clock skew (0.822 ns against 0.40), which is listed in
`signoff/pending`. Of the project's checks only the RC table and the clock
check (the tree-stage spread) fail, both listed (`runs/r24_release.rst`).
Run r25 rebuilt the tag from a clean checkout, equal byte for byte, and
its `record` confirmed every figure (`runs/r25_release.rst`).

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.3, run r24 (2963.78 x 1863.20 um): table banks
and the subject buffer in the lower macro row, matrix copies and the query
buffer in the upper row, the extender in the spine between them, and the
hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the release run r24 (commit 21b177c, whose flow and sources the tag
`v1.3` keeps; the tag adds the documents and the record). Slack is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from extracted
parasitics with 5% OCV. The SRAMs have a typical view only, so paths
through them and power are estimates.

| Target | Specification or release target | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty; release 1.3: setup at least +2.037 ns | met, +2.476 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, +0.061 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,451 to 1,452 flops; scan shift simulation passes |
| Clock tree, spread | arrivals within 0.25 ns at ss at the tree stage | not met: 0.869 ns (0.815 ns routed) |
| Clock tree, insertion | mean at most 3.8 ns at ss, routed (release 1.2: 4.72) | met, 3.76 ns |
| Clock tree, cells | at most 1,300 on `clk` (release 1.2: 2,552) | met, 1,290 |
| Clock skew | at most 0.40 ns at sign-off (release 1.2: 0.533) | not met: 0.822 ns |
| Clock power | at most 13.0 mW at the workload (release 1.2: 17.25) | met, 12.96 mW |
| Power | at most 150.0 mW at the workload (release 1.2: 154.36) | met, 149.40 mW (estimate) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met; port skew 0.373 ns |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2, pins and macros as in release 1.2 |
| Layers | signals met1 to met4 | `routing` passes |
| Static IR drop | 3% per rail | 0.77% at 149 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28 |
| Size | about 34,000 cells; release 1.3: at most 44,298 placed | 31,920 after synthesis, 42,180 placed |
| DRC and LVS | clean | clean |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 28 of 30 and 19 of 20 mutants |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 63.3% |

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

- Clock skew at sign-off 0.822 ns against 0.40 ns, and the tree-stage spread 0.869 ns against 0.25 ns: the trunk's cuts separate bank, queue and ingress registers that paths join, and a few light and heavy branches stay apart (`signoff/pending`, `runs/r23_clock_tree_design.rst`).
- RC table: 63.3% of nets within 10% against 90%, after three attempts (`signoff/pending`, `runs/r08_rc_table.rst`).
- Mutant survivors rest on arguments, not proofs, and the testbench is locked in this release (`doc/verification.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
