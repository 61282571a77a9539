# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, loads residue windows that reach 64 residues each
side from its subject and query buffers, scores them in eight X-drop lanes
against four copies of the substitution matrix, and returns high-scoring
segment pairs (HSPs) as 64-bit records. Registers sit on AXI4-Lite. The block
holds about 32,000 cells and ten SRAM macros and is signed off flat as level
`hsp_engine`.

![Routed hsp_engine](doc/images/layout.png)

Routed layout of run r04 (2963.78 x 1863.20 um): table banks and the subject
buffer in the lower macro row, matrix copies and the query buffer in the
upper row, the extender in the spine between them, and the hit, subject and
HSP pins along the bottom edge.

## Targets and results

All figures come from run r06: the flow from a clean checkout of commit
7fcc1f9 (`make all`), then the whole sign-off run of `signoff/hsp_engine.toml`
and the project's own checks on that layout. Slack is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, from extracted parasitics with 5% OCV and
10% on the SRAMs. The SRAMs have a typical view only, so paths through them
and their power are estimates.

| Target | Specification | Measured (r06) |
|---|---|---|
| Core clock `clk` | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C, 0.35 ns setup uncertainty | met, worst setup slack +2.084 ns (func), +12.74 ns (shift) |
| Hold | met at ff, 50 ps uncertainty | met, worst hold slack +0.108 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned, timed with `clk` | timed together with 12.5 ns between the domains, met |
| Modes | func, and shift at 25 MHz | both modes pass setup and hold at every corner |
| Scan | full scan, eight chains, clock gating | 8 chains of 1,450 or 1,451 flops, one lockup latch, 182 clock gates with scan enable; scan shift simulation of the routed netlist passes |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns each way on `s_axi_` | held by the SDC from the mean clock arrival, sign-off `sdc` and `slack` pass |
| Outline | 1.6:1 at 45% starting utilization | die 2963.78 x 1863.20 um, core 2943.54 x 1841.44 um (1.60:1) at 45%; 48.9% after routing with taps |
| Pins | hits, subject, HSPs on the bottom edge, bits ascending left to right; AXI4-Lite, clocks, resets, scan on the left | floorplan check passes |
| Layers | signals met1 to met4; power met4 and met5 | sign-off `routing` passes |
| Static IR drop | 3% per rail, each macro 8 mW | 0.74% (13.3 mV) on VDD and 0.68% (12.2 mV) on VSS at 154 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 hits per cycle, 16.29 cycles per extension (workload run) |
| Trigger decision | at most 6 cycles after arrival on a free bank | 5 cycles (`bank_conflict` run) |
| Size | about 34,000 cells, REACH 48 to 64 | 32,198 cells after synthesis at REACH 64, 44,766 placed cells |
| DRC and LVS | clean | DRC clean (kit deck, no waiver); LVS clean |
| Verification | testbench, gate-level, coverage, mutants, equivalence, crossings | all pass; 99.5% of lines and 99.1% of branches covered; 29 of 30 and 18 of 20 mutants caught |
| RC table | global-route estimate within 10% of extraction on 90% of nets over 100 um, 100 worst setup slacks within 0.4 ns | 64.4% of nets; 99 of the 100 slacks within 0.4 ns (largest 0.417 ns): not met |
| Stage margins | cover the slack that each stage's 200 worst endpoints lose by sign-off | placement 1.35 ns (loss up to 0.69), clock tree 0.70 (0.60), global route 0.35 (0.18): met; detailed route 0 (loss up to 0.065 ns from the ECO): not met |

## Status

The block is not signed off. The sign-off command's verdict on run r06 is
SIGNOFF FAIL on one check alone, `record`, because no `runs/signoff.csv`
existed yet; it was recorded afterwards from the same layout by a
`--record` run of the checks that make the figures. Every other check
passes or does not apply. Two of the project's own measurements of the flow
miss their targets, so `make signoff` fails as well. The open items stand in
`signoff/pending` with their figures. Commits after 7fcc1f9 change documents,
records, make targets and the testbench only, not the RTL, constraints or
flow settings.

Closed:

- Specification, interface and plan review (`doc/`), with every review
  finding and both later cases covered by a named test or run.
- Murphi models of the table word and the bank pipeline (`make model`), whose
  counterexamples are replayed by the testbench.
- RTL of every unit at REACH 64, and the testbench with its reference model:
  twelve runs pass on RTL and both netlists, coverage is above 90%, and the
  mutant bars are met.
- Flow from synthesis to GDS, hand-off views and pin order file, with the
  technology set-up generated from the kit and block values in
  `flow/block.tcl`.
- Every check of the whole sign-off run of r06 apart from those listed
  below, in both modes and at every corner.
- Scan shift and four-state simulations, each seen to fail on a bad input.
- The outline follows from the final netlist (`doc/specification.rst`, Sizes
  and margins), so the RTL is ready to freeze.

Open:

- RC table: with per-layer values fitted to extraction, 64.4% of nets over
  100 um come within 10%, against 90%; one of the 100 worst setup slacks
  differs by 0.417 ns (`runs/r06_final_signoff.rst`).
- Detailed-route margin: the routed database loses up to 0.065 ns by
  sign-off because the ECO adds hold buffers after routing, against a margin
  of zero at that stage.
- The `record` check: a whole sign-off run must confirm the figures
  recorded after r06.
- Two mutants of the default draw survive within the mutant bars, and
  neither can change anything at the ports: the missing reset of one
  bank's decision register, and extra idle reads of the subject buffer.
  `doc/verification.rst` gives the argument for each. The third survivor
  of r06, a one-cycle later HSP when the output FIFO is not bypassed, is
  caught by the HSP latency check that the interface now specifies.
- The write-back bound W of the interface (54 edges at REACH 64) is two
  cycles short of the RTL, which needs 56. The `writeback_window` run
  tests the bound one cycle late, where both orders give the same result
  (`doc/verification.rst`, Open).
- Band B under the table banks holds little logic: the placer draws the
  bank pipelines into the spine, and forcing them down made global routing
  far worse (`runs/r02_floorplan_trials.rst`).
- The scan shift simulation is zero-delay, so it shows the chains' order and
  length but not their hold timing (which static timing covers in shift
  mode).

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout and
the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.
Every command line of the four project tools is kept in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: bench, coverage and mutants through sign-off, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the floorplan check and its failing case, the scan shift and four-state simulations and their failing cases |
| `make all` | Synthesis to GDS: `build/pnr/final.def`, `final.gds` |
| `make views` | Hand-off views in `build/views`: abstract LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC and the pin order file |
| `make signoff` | The whole sign-off run of `signoff/hsp_engine.toml`, then the project's own checks |
| `make model` | The Murphi protocol models (outside CI, needs the `rumur` package) |

A stage is redone only when the content of its inputs changes. `build/` holds
every result and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sim/` holds behavioural SRAM models |
| `tb/` | Self-checking testbench and reference model; twelve runs listed in `design.json` |
| `model/` | Murphi models of the table word and the bank pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Technology set-up generator, block values (`block.tcl`), one script per layout stage, RC table |
| `scripts/` | Own checks: floorplan, netlist, scan shift, four-state, RC fit and stage margins, GDS merge, pictures |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface, test plan, plan review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool include, synthesis script, hooks and tool notes |
