# hsp_engine

hsp_engine is one protein database-search engine for sky130 (sky130_fd_sc_hd):
a two-hit trigger over a 2,048-diagonal last-hit table and an ungapped X-drop
extender, clocked at 80 MHz. It takes up to four word hits per cycle from the
abutting seed-lookup block, loads residue windows that reach 64 residues each
side from its subject and query buffers, scores them in eight X-drop lanes
against four copies of the substitution matrix, and returns high-scoring
segment pairs (HSPs) as 64-bit records. Registers sit on AXI4-Lite. The block
holds about 32,000 cells and ten SRAM macros and is checked flat as level
`hsp_engine`.

**Status: not signed off.** On release 1.1 (tag `v1.1`, commit 7068543,
release run r16 from a clean checkout) the sign-off command's verdict is
SIGNOFF PASS for `hsp_engine`, with `record` confirming the figures of run
r15, but one of the project's own checks fails: the RC table (`rc_check`, 63.5%
of nets within 10% against 90%), so `make signoff` ends with
`FAILED: rc_check`. By the specification's rule the block is signed off
only when the command passes and the project's checks pass. The miss stands
in `signoff/pending` after three attempts, and the hand-off goes on from
this layout. The same holds on `main` at commit 2e5b255 (run r19), whose
later commits change the views' checks and the documents, not the layout.

![Routed hsp_engine](doc/images/layout.png)

Routed layout of run r16, commit 7068543 (2963.78 x 1863.20 um): table banks and the
subject buffer in the lower macro row, matrix copies and the query buffer
in the upper row, the extender in the spine between them, and the hit,
subject and HSP pins along the bottom edge.

## Targets and results

All figures come from the release run r16 (tag `v1.1`, commit 7068543),
whose sign-off confirmed the figures that run r15 (commit a0323cb, the same
layout) recorded, unless a row names another run; run r19 (commit
2e5b255 on `main`, the same layout) gave every sign-off figure again.
`doc/release_notes.rst` names each release's commit and run. The RTL is frozen at 7fcc1f9. Slack is at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold, from extracted parasitics with 5% OCV and
10% on the SRAMs. The SRAMs have a typical view only, so paths through them
and their power are estimates.

| Target | Specification | Measured (r16) |
|---|---|---|
| Core clock `clk` | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C, 0.35 ns setup uncertainty | met, worst setup slack +2.037 ns (func) |
| Hold | met at ff, 50 ps uncertainty | met, worst hold slack +0.071 ns |
| AXI4-Lite clock `s_axi_aclk` | 40 MHz, phase-aligned, timed with `clk` | timed together with 12.5 ns between the domains, met |
| Modes | func, and shift at 25 MHz | both modes pass setup and hold at every corner |
| Scan | full scan, eight chains, clock gating | 8 chains of 1,450 or 1,451 flops, one lockup latch, clock gates with scan enable; scan shift simulation of the routed netlist passes |
| Clock tree | spread of clock arrivals at most 0.25 ns at ss (`flow/block.tcl`) | clk insertion 4.40 to 4.98 ns at ss, 1.62 to 1.79 ns at ff; sign-off skew 0.530 ns, not met (specification, Clock tree) |
| Port budgets | 5.0 ns in, 5.6 ns out on `hit_`, `subj_`, `hsp_`; 12.5 ns each way on `s_axi_` | held by the SDC from the mean clock arrival; sign-off `sdc` and `slack` pass; port skew 0.171 ns |
| Outline | 1.6:1 at 45% starting utilization; die 5,450,000 to 5,530,000 um2 | die 2963.78 x 1863.20 um = 5,522,115 um2, core 2943.54 x 1841.44 um (1.60:1) at 45%; 49.0% after routing with taps |
| Pins | hits, subject, HSPs on the bottom edge, bits ascending left to right; AXI4-Lite, clocks, resets, scan on the left | floorplan check passes |
| Layers | signals met1 to met4; power met4 and met5 | sign-off `routing` passes |
| Static IR drop | 3% per rail, each macro 8 mW | 0.79% (14.2 mV) on VDD and 0.63% (11.4 mV) on VSS at 155 mW (estimate) |
| Throughput | at least 3.9 hits per cycle, at most 16.5 cycles per extension | 3.93 hits per cycle, 16.29 cycles per extension (workload run) |
| Trigger decision | at most 6 cycles after arrival on a free bank | 5 cycles (`bank_conflict` run) |
| HSP latency | one cycle from the end of an extension, FIFO empty, `hsp_ready` high (`doc/interface.rst`) | checked in the `bank_conflict` run: 41 + G edges after a lone trigger hit |
| Size | about 34,000 cells, REACH 48 to 64 | 32,198 cells after synthesis at REACH 64, 44,168 placed cells |
| DRC and LVS | clean | DRC clean (kit deck, no waiver); LVS clean; the netlist with supplies matches the GDS and a miswired copy fails (`make views_lvs`, runs r16 and r19) |
| Verification | testbench, gate-level, coverage, mutants, equivalence, crossings | all pass; 99.5% of lines and 99.3% of branches covered; 29 of 30 and 19 of 20 mutants caught |
| Hand-off views | GDS, LEF with supply ports at the met5 strap ends, Liberty for func and shift at ss, tt, ff, netlists, SPEF, SDC per mode, pin order | built by `make views`; the LEF check and the Liberty comparison (204 figures within 11.6 ps, the reset arcs included, run r19 at commit 2e5b255) pass; two clean builds of one commit give equal checksums (run r16) |
| RC table | global-route estimate within 10% of extraction on 90% of nets over 100 um, 100 worst setup slacks within 0.4 ns | 63.5% of nets: not met; slacks within 0.334 ns: met |
| Stage margins | cover the slack that each stage's 200 worst endpoints lose by sign-off | placement 0.96 ns (loss 0.601), clock tree 0.67 (0.474), global route 0.26 (0.116), detailed route 0.13 (0.032), hold 0.09 (0.022): met |

## Status

Release 1.0 is tag `v1.0` (commit 3bbad36, run r10). Release 1.1 is tag
`v1.1` (commit 7068543, run r16): on a clean checkout `make signoff`,
`make views`, `make views_lvs` and the `--release` sign-off ran to the end.
The sign-off command's verdict is SIGNOFF PASS, with and without the
release bars: every check passes or does not apply, and `record` confirms
the 18 figures of run r15 in `runs/signoff.csv`. Run r19 repeated `make
signoff` on `main` at commit 2e5b255, which adds the shift-mode model at
tt, compares the models' reset arcs and runs the LVS of the netlist with
supplies within `make signoff`: the same verdict and figures, and the same
single miss. The block is not signed
off while `rc_check` fails (`runs/r16_release.rst`, `runs/r19_signoff.rst`).

Closed:

- Specification, interface, test plan and plan review (`doc/`), with every
  review finding covered by a named test or run.
- Murphi models of the table word and the bank pipeline (`make model`), whose
  counterexamples are replayed by the testbench.
- RTL of every unit at REACH 64, frozen at 7fcc1f9, and the testbench with
  its reference model: every run passes on RTL and both netlists, coverage
  is above 90%, and the mutant bars are met.
- The HSP latency and the write-back bound W are specified from the RTL and
  tested (`doc/interface.rst`, `doc/verification.rst`).
- Flow from synthesis to GDS with every block value in `flow/block.tcl`.
  Port buffers and tie cells go in ahead of global placement, the port
  buffers are held at their pins, each synchronised reset gets a tree, the
  clock gates are sized and placed before the tree is built, hold is
  repaired before routing, the ECO mends only what extraction shows, and
  each stage margin is derived from the measured loss
  (`runs/r11_clock_tree.rst`).
- The clock tree is specified from its sink map, and `make clock_report`
  gives insertion and spread by group of sinks (specification, Clock tree).
- Band B is sized from what it holds (150 um, `runs/r12_band_b.rst`).
- Every check of the whole sign-off, in both modes and at every corner.
- Hand-off views with supply ports at the met5 strap ends, timing models in
  both modes at every corner compared with the block's own timing, an LVS
  of the netlist with supplies, and a GDS that two builds of one commit give
  alike (`doc/integration.rst`, `runs/r13_views.rst`).
- Scan shift and four-state simulations, each seen to fail on a bad input.
- Release notes with each release's commit (`doc/release_notes.rst`).

Open:

- RC table: 63.5% of nets over 100 um come within 10% of extraction,
  against 90%. Three attempts miss because each net's capacitance follows
  its neighbours, which no per-layer value can carry
  (`runs/r08_rc_table.rst`).
- Clock tree: sign-off skew 0.530 ns against the 0.25 ns aim, and 4.7 ns of
  insertion at ss (release 1.0: 0.445 and 3.9 ns). With 4 to 5 ns of
  insertion, on-chip variation alone adds up to 0.4 ns to the skew, and no
  tree tried came in much under 3.5 ns at ss (`runs/r11_clock_tree.rst`).
  Four further trials each traded 0.05 to 0.1 ns of skew for 0.25 to
  0.36 ns of insertion and were not adopted (`runs/r18_clock_trials.rst`).
- The core reset's wire from its bypass mux to the tree's root was left to
  the repairs, which strung 13 buffers along it (3.1 ns at ss,
  `runs/r15_signoff.rst`).
- Two mutants of the default draw survive within the bars: the missing
  reset of one bank's decision register and extra idle reads of the subject
  buffer. `doc/verification.rst` argues that neither can change anything at
  the ports; the arguments are not proofs. The review draws with seeds 2
  and 3 leave eleven survivors within the bars. Three now fail better
  tests, five are argued equivalent, and three stay open because the
  interface allows what they change (`runs/r14_mutant_draws.rst`).
- A matrix write cut by an AXI reset can be left partly performed, against
  the interface's rule that a cut write is performed or not
  (`doc/verification.rst`, Findings). The RTL is frozen, so this needs an
  interface change or an ECO.
- The scan shift simulation is zero-delay, so it shows the chains' order and
  length but not their hold timing (which static timing covers in shift
  mode).
- The timing models cannot carry the SDCs' delay bounds on the resets; the
  chip takes them from the views' SDCs. The LVS of the netlist with
  supplies compares the SRAMs by their pins.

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
| `make views` | Hand-off views in `build/views`: GDS, abstract LEF, Liberty and SPEF at ss, tt and ff, shift-mode Liberty at ss, tt and ff, netlists with and without supplies, an SDC for each mode, the pin order file and a manifest naming the commit |
| `make views_lvs` | LVS of the netlist with supplies against the GDS (Magic and Netgen, 15 minutes in run r16); `views_lvs_bad` must fail |
| `make signoff` | The whole sign-off run of `signoff/hsp_engine.toml`, then the project's own checks (scan shift, four-state, floorplan, RC table, stage margins, abstract LEF, Liberty comparison, LVS of the netlist with supplies, whose extraction runs beside the sign-off); `SIGNOFF_FLAGS=--record` or `--release` passes to the sign-off |
| `make clock_report` | Clock arrival by group of sinks, clock cells and wire of `final.odb` at ss and ff |
| `make seed_trials` | The placement stages again at placement seeds 1 and 3, with the trial route's overflow |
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
| `scripts/` | Own checks: floorplan, netlist, scan shift, four-state, RC fit and stage margins, abstract LEF and Liberty comparison, GDS merge, pictures |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface, test plan, plan review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool include, synthesis script, hooks and tool notes |
