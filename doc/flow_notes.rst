Flow notes
==========

The flow takes ``hsp_engine`` from RTL to GDS and hand-off views on
sky130A with sky130_fd_sc_hd and sky130_sram_macros. It is our own Tcl, one
script per layout stage, driven by make. Each stage reads the previous
stage's database and saves its own, and the tools behind the make variables
are named in ``tools/README.rst``. The next block starts from this flow,
with its own ``flow/block.tcl``, RC table and margins.

Figures name the run that made them; runs/ holds their records.

Technology set-up
-----------------

``make tech`` runs ``flow/tech.tcl`` on the installed kit and writes the
set-up into ``build/tech``. It takes the SRAM masters and the corners from
``flow/block.tcl``. Nothing of the kit is copied into the repository, and
the set-up is made again whenever ``flow/block.tcl`` or a kit file that it
reads changes.

* Tracks and directions (``tracks.tcl``) come from the PITCH, OFFSET and
  DIRECTION of met1 to met5 in the kit's technology LEF. Tracks are laid in
  both directions at each layer's pitch, so the router has off-direction
  tracks for pin access.
* Cell lists (``cells.tcl``) start from the cells that have both a layout
  and a slow-corner timing view, and only remove cells from that set. Probe,
  low-power and spare cells and the weakest drive strengths (``*_0``) are
  never used. The lists are:

  * logic: every remaining cell that is not a clock, delay, tie, decap,
    antenna, latch, three-state or flop cell, plus the rising-edge flops
    with one output, at most one of set and clear, and a scan twin
  * clock tree: ``clkbuf_2`` to ``clkbuf_16``, the largest as the root
    buffer, and the clock delay buffers ``clkdlybuf4s*_2``
  * hold repair: the ``dlygate`` and ``dlymetal`` delay cells with
    ``buf_1`` and ``buf_2``
  * tie: ``conb_1``, with its HI and LO ports
  * fill, decap and tap: ``fill_*``, ``decap_*`` and ``tapvpwrvgnd_1``
  * clock gates ``sdlclkp_*``, lockup latch ``dlxtn_1``, antenna diode
    ``diode_2``, and the scan twin of each flop

  Layout may insert only logic, scan flop, clock buffer, clock gate,
  lockup, hold, tie, antenna and decap cells, and every other cell is on
  its don't-use list. Synthesis may
  use only logic, tie and clock-gate cells.
* Run-time views (``kit.tcl`` names them, with the slow Liberty and the
  Liberty of each corner): the cell abstract without the
  diode's gate area, which made the router count each diode as a load;
  each SRAM abstract with an antenna gate area of 0.06 um2 on every input
  pin, which the kit's abstracts lack; and each SRAM's typical Liberty
  without its 0.04 ns transition limit on address and mask pins, which no
  cell meets and which the SDC replaces with its 0.75 ns design limit.

The script fails on an empty list, on too few cells, and on an SRAM view
whose inputs or limits differ from what it expects.

Block values
------------

Every value that belongs to this block stands in ``flow/block.tcl``. The
stage scripts and the technology set-up source it, and make reads the few
values that it needs with one ``tclsh`` line each (``block_value`` in the
Makefile): the design name, the SRAM masters, which name the kit files of
the set-up and of the GDS merge, and the three corners, which name the slow
Liberty and the hand-off views. make stops when any of them is missing. A
new block sets these sections:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Section
     - Values
   * - DESIGN
     - design name, thread count
   * - OUTLINE
     - utilization, aspect ratio, core margin, accepted utilization range
   * - MACROS
     - the SRAM masters, each once
   * - MACRO ROWS
     - each row's macros from left to right (master, instance pattern,
       orientation), band heights, channel width, row-end gap, halo
   * - PINS
     - pin layers, the bottom-edge groups with their share of the width,
       the left-edge groups
   * - POWER GRID
     - supply nets and layers, rail width, strap widths, pitches and
       offsets, supply pin length
   * - SCAN
     - chain count, band height, synchroniser stage patterns
   * - CLOCK TREE
     - the clock ports, the core clock first (each other clock's mean
       arrival is balanced to it)
   * - CORNERS, EXTRACTION
     - slow, typical and fast corner, extraction rules of each corner
   * - MARGINS BY STAGE
     - measured for the block (below)
   * - HAND-OFF VIEWS
     - the ports, as port:clock, whose timing the Liberty comparison holds
       each model to, and the asynchronous resets among them

The rest (rows and taps, routing layers, placement, ports and ties, clock
tree, repair, global and detailed route) holds kit values and settings that
a sky130hd block starts from and changes only on evidence. The SRAM top-edge
grid (6.9 um, 0.8 um above it) is one of them: it is where these macros'
pins were seen to route cleanly.

The mode SDCs find the SRAMs by query. Their derates for the typical-only
views go to the library cells of the design's memory instances
(``get_cells -hierarchical -filter is_memory``), so the SDCs name no master
and read alike in synthesis, in the layout stages and in sign-off, which
loads them on its own on the flat design. The stand-alone SDCs of the
hand-off views are written from them and name the masters.

A few values stay outside ``flow/block.tcl``, each for a reason:

* The constraints of each mode (clocks, uncertainty, derates, port budgets,
  driving cell, loads and design limits) stand in ``constraints/func.sdc``
  and ``constraints/shift.sdc``, since sign-off reads those files without
  the flow. ``enable_fanout_limit`` repeats the SDC's ``set_max_fanout``
  (20) for the check of the scan enable tree, and must change with it.
* The sign-off configuration (``signoff/hsp_engine.toml``, its limits file
  and ``design.json``) names the top, its clocks, the SRAM masters with
  their models and the corners, in the sign-off command's own format. The
  Makefile takes the RTL files and the clock ports of the equivalence
  check from ``design.json``.
* The scan ports (``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``)
  are named in the stages that stitch the chains and in the equivalence
  check, and the reset synchronisers' output net (``sync_reset_n``) in
  synthesis, which keeps it. They are conventions of the flow, so every
  block built on it must use these names.
* Kit names that every sky130hd block shares stay where they are used: the
  cell library and its files, the SRAM views' single typical corner
  (``TT_1p8V_25C``), the extraction rule files, and the one-site padding
  that keeps the tie cell clear of npc.2 in the placement stages.
  ``flow/corners.tcl`` finds the SRAM libraries by the kit's name
  (``sky130_sram*``), and ``scripts/check_floorplan.py`` reads every SRAM
  abstract of the kit, so neither names a master.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - make target
     - Script
     - Writes (under ``build/``)
   * - ``tech``
     - ``flow/tech.tcl``
     - ``tech/``: ``kit.tcl``, ``cells.tcl``, ``tracks.tcl``, run-time views
   * - ``synth``
     - ``tools/synth.tcl``
     - ``synth/hsp_engine.v`` with its stages, reports and summary
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``pnr/1_floorplan.odb``
   * - ``power_grid``
     - ``flow/power_grid.tcl``
     - ``pnr/2_power_grid.odb``, with the supply pins at the met5 strap
       ends
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``pnr/3_global_place.odb``, with the port buffers and one tie cell
       for each load, inserted ahead of global placement; the port buffers
       are held at their pins while the rest is placed
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - ``pnr/4_scan_stitch.odb``, ``pnr/reports/scan_chains.txt``
   * - ``place``
     - ``flow/place.tcl``
     - ``pnr/5_place.odb``, ``.def`` and ``.v``, placement reports, the
       scan ports' buffers, a tree for each synchronised reset
   * - ``clock_tree``
     - ``flow/clock_tree.tcl``
     - ``pnr/6_cts.odb``, ``cts_`` reports; the log gives the sink map,
       the trees' cells by level, the spread of clock arrivals through
       the sizing and against ``clock_max_skew``
   * - ``global_route``
     - ``flow/global_route.tcl``
     - ``pnr/7_grt.odb``, ``grt_`` reports
   * - ``detailed_route``
     - ``flow/detailed_route.tcl``
     - ``pnr/8_route.odb``, ``pnr/spef_route/``, ``drt_`` reports
   * - ``clock_eco``
     - ``flow/clock_eco.tcl``
     - ``pnr/9_clock.odb``, ``pnr/spef_clock/`` (OpenROAD's extraction and
       the DEF it read), ``clock_eco_`` reports; the log gives each round's
       spread, extracted and estimated, and the drivers of the latest
       registers
   * - ``eco``
     - ``flow/eco.tcl``
     - ``pnr/9_eco.odb``, ``pnr/spef_eco_in/`` and ``pnr/spef_eco/``,
       ``eco_`` reports; it reads nothing but the routed database
   * - ``fill``
     - ``flow/fill.tcl``
     - ``pnr/10_fill.odb``, ``fill_`` reports
   * - ``finish``
     - ``flow/finish.tcl``
     - ``pnr/final.odb``, ``final.def``, ``final.v``, ``final.sdc``
   * - ``gds``
     - ``scripts/gds_merge.py``
     - ``pnr/final.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``: the hand-off views and their manifest
   * - ``views_lvs``
     - ``scripts/lvs_extract.tcl``, ``scripts/lvs_compare.tcl``
     - ``views/lvs/``: the extracted netlist and the LVS report

Each stage logs to ``pnr/NAME.log`` (the views to ``views/work/``), and
the reports go to ``pnr/reports``. ``make all`` runs every stage to the
GDS, about three and a half minutes on eight threads.

A stage is redone only when the content of what it reads changes: its
script, ``flow/block.tcl``, ``flow/common.tcl``, ``flow/rc_table.tcl``, the SDC, the technology
set-up, the input netlist or database, or the tool's version, and from the
clock tree on also ``flow/corners.tcl`` and the tool's hook file. Each stage keeps a
checksum of these in ``build/stamps/pnr_NAME.sum``. To redo a stage by
hand, remove its stamp and make its target (for example
``rm build/stamps/pnr_7_grt.sum; make global_route``). A later stage then
reruns only if the database that it reads has changed.

``make seed_trials`` runs the placement stages again at other placement
seeds (1 and 3 by default), each in ``build/seed_trials/``, and prints the
total overflow of each trial global route from its final congestion
report, and fails where the report is missing. It is a robustness check of the
floorplan and placement set-up, not a way to choose a seed (run r07).

RC table
--------

Before extraction the timer estimates wire parasitics from
``flow/rc_table.tcl``: a resistance and capacitance per um for met1 to
met4, a resistance per cut for each via, and for each layer the
capacitance of an isolated and of a dense wire as shares of its value
(``wire_density``). The router prices each wire of the global route
between the two by its neighbours, through the hook of
``tools/pnr_hooks.tcl``. The placement's estimate does not use the
shares, so the placement and the clock tree stage see the plain values.

``scripts/rc_fit.py`` writes the table from a routed run, ``make rc_fit
FLOW_RUN=DIR``. It fits each layer's capacitance on the global router's
layer lengths of ``7_grt.odb`` against the extracted capacitance of
``8_route.odb``, and the resistances on the routed lengths and cuts, over
the nets with more than 100 um of wire. The fit works on the relative
error and reweights towards the median, so that a few nets far off the
line do not pull it, and then raises the share of nets within 10%. The
isolated and dense values are fitted the same way on the lengths that the
router gives each kind. ``RC_FIT_WITH`` adds the check folders of more
routes of the flow to the fit, and ``RC_FIT_KEEP_VALUES=1`` keeps the
table's per-layer and via values and fits only the shares. The table is an
input of every layout stage, so a new fit redoes the layout.

``make rc_check`` measures the table on a run: the global-route estimate
of ``7_grt.odb`` with the table against extraction of ``8_route.odb``. It
passes when 90% of the nets over 100 um come within 10% of the extracted
capacitance and the 100 worst setup endpoints' slacks agree within 0.4 ns.
``make rc_check_bad`` must see it fail with the capacitance scaled by 0.7.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measure (run r49)
     - Target
     - Result
   * - nets over 100 um within 10% of extraction
     - 90%
     - 66.2%
   * - 100 worst setup slacks within 0.4 ns
     - 100
     - 100 (largest 0.231 ns)

The per-layer values are run r08's. With one value per layer the release
1.8.1 flow gave 62.1% to 62.4% over five routes, because each net's
capacitance follows its neighbours (0.11 to 0.24 fF/um on every layer). In
and beside the macro rows, where a wire has few others beside and beneath
it, the estimate ran 9% to 16% over extraction, and in the spine 2% under
it (runs r08 and r46). The shares for isolated and dense wires bring the
same routes to 65.5% to 66.9% (run r47), and release 1.8.2's table gives
65.4% to 66.7% over six routes of its own, two placement seeds and two
global-route draws among them (runs r48 and r49). The global-route
estimate still ignores via capacitance, and the clock nets, which run
mostly on met3 and met4, stay about 8% over extraction.

The share moves with the global route's draw. ``make groute_draws`` routes
the run's clock tree database again at other draws of the global router's
net order (``GROUTE_DRAWS``, 11 and 12 by default; ``GROUTE_SEED``, which
the layout stages clear), each in ``build/groute_draws/``, and measures the
share on each. ``make rc_compare RC_COMPARE_WITH=DIR`` compares the run's
fit with that of the databases in DIR net by net, by kind of net, pins and
zone of the die between and beside the macro rows.

Clock and reset trees
---------------------

The clock-tree stage prints the sink map of each clock (registers, gates,
the registers behind each gate, SRAM clock pins, by floorplan region) and
builds each clock's tree itself, from the leaves up: leaves over groups of
sinks, gate copies over groups of a gate's leaves, mid buffers over the
free leaves, taps, the branch levels of ``clock_branching``, the trunk and
the root at the pin. Cells whose loads see too slow an edge are split,
from the leaves, gates and mid buffers to the taps, the branch levels and
the trunk, each level checked after the one below it has added its loads,
and the levels are then sized at ss on the placement's estimate towards the
median arrival of the clock (specification, Clock tree). A first balance
step (``balance_clock`` in ``flow/clock_common.tcl``) puts clock delay
cells in front of grossly early cells, with a wide window, since that
estimate misses routed arrivals by up to 0.3 ns. The trees' cells and nets
are then held. A chain of ``clock_balance_buffer`` cells at the AXI clock's
root, held too, brings its mean arrival within ``clock_balance_step`` of
that of ``clk`` at ss. The log closes with the spread of clock arrivals at
ss against ``clock_max_skew``.

The global-route stage releases the trees, finds their cells by name and
master (``tree_levels_of``) and runs the same balance on the global
route's estimate with the narrow window, up to four rounds keeping the best, each level followed
by legalisation and an incremental global route of the changed nets. It
then holds the trees again before the repairs. Runs r23 and r27 give the
trials.

The clock ECO stage, after detailed routing, trims ``clk`` on the routed
layout (specification, Clock tree, Clock ECO). Each round writes a DEF,
has OpenROAD extract it at ss and ff with the flow's rules
(``flow/extract_openrcx.tcl``), as sign-off does, and reads the SPEF back.
It then sizes up the drivers whose registers see more than
``clock_eco_sink_slew``, sizes drivers towards the window, takes out or
sizes delay cells above late registers, adds delay cells at early
drivers, legalizes the new and changed cells with the rest locked,
destroys the wires of every net whose pins changed and routes them again.
It stops at ``clock_eco_spread`` with no driver over
``clock_eco_sink_slew``, or after ``clock_eco_rounds``, and fails on any
router violation. The ECO
stage after it extracts the same way (``extract_openrcx`` in
``flow/corners.tcl``) and repairs hold and setup on the new clock. Runs
r33 and r37 give the trials.

``make clock_report`` times ``final.odb`` at ss and at ff, one session each
with the flow's own extraction and no derate, and gives each clock's
insertion, the arrival by group of sinks (SRAM pins, registers by region,
each clock), and each clock's cells and routed wire
(``flow_checks/clock_final_CORNER.txt``, with its figures in
``clock_final_CORNER.figures``). ``make clock_report_cts`` and ``make
clock_report_groute`` report ``6_cts.odb`` and ``7_grt.odb`` on the
estimates of those stages, with the half perimeter of each net's pin box
and the global route's length as their wire. ``make clock_check`` holds
``clk`` at ss to ``clock_max_skew`` at the clock tree stage and to
``clock_max_insertion`` and ``clock_max_cells`` on the routed database, and
must refuse release 1.2's figures (``make clock_check_bad``). The lockup
latch counts by its falling edge, as in the sign-off's clock skew. ``make
skew_report_cts``, ``skew_report_groute`` and ``skew_report`` (with
``SKEW_SPEF`` for the sign-off's parasitics) list the worst register pairs,
the arrivals by subtree and the port registers (run r26). ``make
clock_report_repeat`` writes the routed reports a second time, into
``flow_checks/clock_repeat``, and fails unless both corners' reports,
figures and extracted parasitics equal the first ones byte for byte
(``CLOCK_REPEAT_FIRST`` names the reports that another run wrote).

The placement stage builds a tree for each net that matches
``reset_net_pattern``, the bypass mux behind a reset synchroniser: the
buffers that earlier repair strung along the clears come out, and leaf
buffers and levels above them go in at the mean position of their groups.
The tree is held, so that later repairs keep it, and a ``buf_16`` beside
the mux drives the wire to its root, which repair once strung with
buffers.

Stage margins
-------------

Placement, clock tree and global route repair setup to a margin above the
sign-off uncertainty (``setup_margin_place``, ``_cts`` and ``_groute`` in
``flow/block.tcl``). The ECO repairs setup to ``setup_margin_droute`` and
hold to ``hold_margin_eco`` on the routed layout after the clock ECO,
extracted in OpenROAD as sign-off extracts it, so that its view is
sign-off's and the margin only guards its own changes and the fill. The
global-route and ECO repairs aim at ``setup_target`` (2.04 ns, the release
goal) on top of their margins. Hold is repaired at the clock-tree and
global-route stages to ``hold_margin``. Each margin must cover the slack
that the stage's 200 worst endpoints lose by sign-off.

``make margin_check`` measures it: for each stage's database it times the
200 worst setup endpoints with that stage's parasitics, and it takes each
endpoint's loss against ``final.odb`` at ss, extracted in OpenROAD. The
detailed-route stage is ``9_clock.odb`` on the same extraction, the layout
that the ECO repairs. For hold, it takes the 200 worst endpoints at ff
after global route, and those of ``9_clock.odb``, against ``final.odb``
extracted at ff. The report gives each stage's margin, the uncertainty it
times with, its largest, mean and 95th percentile loss and the endpoints
short. A stage fails where a loss exceeds its margin. ``make
margin_check_bad`` must see it fail with margins of zero before detailed
route. Each margin is the largest loss of the run before plus a guard of
0.1 ns, and the next run is measured again, since a margin changes the
repairs and with them the losses. The derivation is in the specification
(Sizes and margins, Stage margins).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Margin (ns)
     - Uncertainty (ns)
     - Largest loss, run r49 (ns)
     - Result
   * - placement
     - 0.46
     - 0.81
     - -0.004
     - met
   * - clock tree
     - 0.48
     - 0.83
     - 0.209
     - met
   * - global route
     - 0.33
     - 0.68
     - 0.094
     - met
   * - detailed route (the ECO)
     - 0.10
     - 0.45
     - 0.000
     - met
   * - hold, global route
     - 0.09
     - 0.14
     - 0.046
     - met
   * - hold, ECO
     - 0.05
     - 0.10
     - 0.001
     - met

The placement, detailed-route and hold margins were derived from release
1.5.1's layout (run r34), and the clock tree and global-route margins from
run r48, the first whole run with the RC table's isolated and dense wires,
where they lost 0.374 and 0.222 ns against 0.37 and 0.22 ns
(``flow/block.tcl``, MARGINS BY STAGE, and the specification, Stage
margins). The losses above are those of the release run r49.

Hand-off views
--------------

``make views`` writes the views from ``final.odb``, one session for each
corner and mode with only that corner's Liberty loaded: func mode at ss, tt
and ff, and shift mode at the same three. A shift session reads the SPEF that the
func session of its corner extracted. The mode SDCs are read without their
``set_driving_cell`` lines, so no driver is counted into the timing models,
and the written SDCs stand alone. ``scripts/lef_supply_pins.py`` gives the
abstract its supply ports at the met5 strap ends.

The GDS merge writes the commit time of HEAD into the GDS header, or
``SOURCE_DATE_EPOCH`` outside a git checkout, and fails without either. Two
builds of one commit therefore give the same GDS, and the merge runs again
when the commit changes. The manifest names the full commit, marked
``dirty`` when tracked files differ from it, and is written on every run.

``make lef_check`` and ``make liberty_compare`` hold the abstract and the
models to the layout, ``make lef_check_written`` requires the abstract
check to refuse the abstract as the router writes it for its blocked
supply ports alone, and ``make views_lvs`` compares the netlist with
supply pins with the GDS. Their ``_bad`` targets must fail, and all eight
are among the own checks of ``make signoff``, which extracts the GDS for
the LVS on one core beside the sign-off run. The LVS uses
Magic and Netgen with the kit's set-up files. The SRAMs are read from their
LEF before the GDS, so each is compared as a black box by its pins.
``scripts/lvs_names.py`` gives every escaped Verilog name a plain one
first, so the result does not rest on how Netgen reads the dots and
brackets in them. The extraction takes about 20 minutes and the comparison
3 (run r13). What the views hold, and the comparison of the models with
the block's timing, are in ``integration.rst``.

Open results
------------

* The RC table misses its net target (66.2% against 90%) on the release
  1.8.2 layout (run r49); its slack half passes (largest difference
  0.231 ns). The figure moves by up to a point between routes of one
  flow (runs r46, r48 and r49).
* The timing models cannot carry the SDCs' delay bounds on the resets.
  Their reset arcs are compared with the block's plain setup and recovery
  checks (run r17), and the chip times the bounds from the views' SDCs.
* The LVS of the netlist with supply pins compares the SRAMs by their pins
  only. Their insides are the kit's and have no netlist in the kit.
