# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, scores residue windows that reach 64 residues each
side in eight X-drop lanes against four copies of the substitution matrix, and
returns high-scoring segment pairs (HSPs) as 64-bit records. Registers sit on
AXI4-Lite. The block holds about 32,000 cells and ten SRAM macros and is
checked flat as level `hsp_engine`.

**Status: not signed off.** Release 1.4 (tag `v1.4`, release run r28
from a clean checkout of 4bc15ec) balances release 1.3's clock tree with
clock delay cells, at the tree stage and again on the global route
(`flow/clock_tree.tcl`, `flow/clock_common.tcl`). The sign-off clock skew
falls from 0.822 to 0.395 ns and the port skew from 0.373 to 0.154 ns.
`make signoff` gave SIGNOFF OPEN: the goals fail only on the clock network
power (14.28 mW against 13.0) and the block power (150.76 mW against
150.0), which the balance's delay cells cost, and both are listed in
`signoff/pending`. Of the project's checks the RC table and the clock
check (tree-stage spread and clock cells) fail, all listed
(`runs/r28_release.rst`).

![Routed hsp_engine](doc/images/layout.png)

Routed layout of release 1.4, run r28 (2963.78 x 1863.20 um): table banks
and the subject buffer in the lower macro row, matrix copies and the query
buffer in the upper row, the extender in the spine between them, and the
hit, subject and HSP pins along the bottom edge.

## Targets and results

Figures of the release run r28 (commit 4bc15ec, whose flow and sources the
tag `v1.4` keeps; the tag adds documents and the record). Slack is at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, from extracted
parasitics with 5% OCV. The SRAMs have a typical view only, so paths
through them and power are estimates.

| Target | Specification or release target | Measured |
|---|---|---|
| Core clock `clk` | 80 MHz at ss, 0.35 ns setup uncertainty; release 1.4: setup at least +2.037 ns | met, +2.354 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, +0.070 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned with `clk` | met, timed together |
| Modes | func, and shift at 25 MHz | both pass setup and hold at every corner |
| Scan | full scan, eight chains | 8 chains of 1,451 to 1,452 flops; scan shift simulation passes |
| Clock skew | at most 0.40 ns at sign-off (release 1.3: 0.822) | met, 0.395 ns |
| Port skew | at most 0.25 ns at sign-off (release 1.3: 0.373) | met, 0.154 ns |
| Clock tree, spread | arrivals within 0.25 ns at ss at the tree stage | not met: 0.634 ns (0.391 at global route, 0.405 routed) |
| Clock tree, insertion | mean at most 3.8 ns at ss, routed | met, 3.745 ns |
| Clock tree, cells | at most 1,300 on `clk` (release 1.3: 1,290) | not met: 1,651 |
| Clock power | at most 13.0 mW at the workload (release 1.3: 12.96) | not met: 14.28 mW (14.10 on a second seed) |
| Power | at most 150.0 mW at the workload (release 1.3: 149.40) | not met: 150.76 mW (estimate) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns on `s_axi_` | met |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | 2963.78 x 1863.20 um = 5,522,115 um2, pins and macros as in release 1.2 |
| Layers | signals met1 to met4 | `routing` passes |
| Static IR drop | 3% per rail | 0.77% at 151 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 and 16.28 |
| Size | about 34,000 cells; at most 44,298 placed | 31,920 after synthesis, 42,178 placed |
| DRC and LVS | clean | clean |
| Verification | bench, gate level, coverage, mutants, equivalence, crossings | pass; 99.5% of lines, 99.3% of branches; 28 of 30 and 19 of 20 mutants |
| RC table | estimate within 10% of extraction on 90% of nets over 100 um | not met: 64.1% |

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

- Clock power 14.28 mW against 13.0 mW and block power 150.76 mW against 150.0 mW: the balance's 230 or so delay cells and the taps that drive them (`signoff/pending`, `runs/r27_balanced_clock_tree.rst`).
- Clock cells on `clk` 1,651 against 1,300, and the tree-stage spread 0.634 ns against 0.25 ns, since the fine balance runs on the global route (`signoff/pending`).
- `s_axi_aclk` arrives 0.24 ns before `clk` at ss against the aim of 0.1 ns, since the AXI root chain is set at the tree stage and the global-route balance moves `clk`; the paths between the domains meet timing (design review, row 39).
- The balance is sensitive to the placement: a second seed gave 0.496 ns of skew, 0.273 ns of port skew and a leaf over the fanout limit (`runs/r28_release.rst`).
- RC table: 64.1% of nets within 10% against 90%, after three attempts (`signoff/pending`, `runs/r08_rc_table.rst`).
- Mutant 29 is equivalent at the ports, 24 and 92 rest on arguments, and the testbench is locked (`doc/verification.rst`).
- Scan shift simulation is zero-delay (`doc/verification.rst`).
- Reset delay bounds stand in the views' SDCs, not in Liberty (`doc/integration.rst`).
