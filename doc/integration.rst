Integration
===========

``hht`` is the flow heavy-hitter table of the switch's telemetry slice. It
is delivered as a hardened block of 524.88 × 248.4 um in ASAP7 for a core
clock of 1.06 GHz (943 ps), and you place one instance for each table. Each
instance serves four of the eight packet pipes and one telemetry collector.
The block contains six ``hht_stage`` partitions in a row from west to east
and the 48 SRAM macros inside them. It routes signals on M2 to M7 and
carries its power grid on M8 and M9. Its ports and registers are specified
in the interface document, and its plan and floorplan in the specification.

The base revision is signed off at both levels in a clean build; the aging
revision's top is not. Every measured figure in this guide comes from the
clean build of the base revision and its sign-off runs, named with the run
that made it, and the Status section lists what is still open.

Instantiation
-------------

The block has no parameters. The stage count is fixed when the block is
built, and the ``STAGES`` register reads it back. The base and aging
revisions have the same ports, outline and pin positions, so one instance
serves both.

.. code-block:: systemverilog

   hht u_hht (
     .clk        (core_clk),
     .rst_n      (core_rst_n),
     .reg_clk    (reg_clk),
     .reg_rst_n  (reg_rst_n),
     .desc_valid (pipe_desc_valid),
     .desc_key   (pipe_desc_key),
     .exp_valid  (collector_valid),
     .exp_ready  (collector_ready),
     .exp_data   (collector_data),
     .reg_req    (reg_req),
     .reg_write  (reg_write),
     .reg_addr   (reg_addr),
     .reg_wdata  (reg_wdata),
     .reg_ack    (reg_ack),
     .reg_rdata  (reg_rdata),
     .scan_en    (scan_en),
     .scan_in    (scan_in),
     .scan_out   (scan_out)
   );

Connect pipe ``p`` to ``desc_valid[p]`` and ``desc_key[104p+103:104p]``.

Pins
----

The pins are placed by ``flow/hht/io.tcl`` and are frozen with the outline.
Signal pins stand on the die edge, on M4 along the west and east edges and
on M5 along the north and south edges. Coordinates are pin centres from the
die's south-west corner, and the LEF view gives every rectangle.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Pitch
     - Order and place
   * - ``desc_valid``, ``desc_key``
     - ``clk``
     - 425 ps
     - 490 ps
     - met: the top's setup (+9.1 ps worst, base; +9.8 ps, aging) and hold
       (+11.9 and +12.5 ps worst) cover every port (release build 6's whole
       ``signoff run`` of ``hht``, runs/release_6.rst)
   * - ``exp_ready``
     - ``clk``
     - 470 ps
     - 445 ps
     - met, as above
   * - ``exp_valid``, ``exp_data``
     - ``clk``
     - 470 ps
     - 445 ps
     - met, as above
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 1.6 ns
     - 2.372 ns
     - met, as above

``rst_n`` and ``reg_rst_n`` must reach their synchronizers within one period
of their own clock (943 ps and 4 ns), and they are not checked for hold.
``scan_en`` is held low in functional mode. The block is timed with every
input driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded by 4 fF.
Drive the inputs at least as strongly and keep each output load within 4 fF,
or add a buffer next to the pin. In shift mode every port has 3 ns on your
side of a 10 ns cycle.

Scan
----

The block is full scan with 28 chains, each on one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Logic
   * - 0 to 23
     - ``clk``
     - stage ``s`` chain ``c`` is chain ``4(s-1)+c``
   * - 24 to 26
     - ``clk``
     - top
   * - 27
     - ``reg_clk``
     - register port front end

``scan_en`` selects shift for every chain and is also the test enable of
every clock gate. Hold it low in functional mode. Shift both clocks at 10 ns.
Every chain inverts at each flop, because the ASAP7 scan flop has only an
inverted output. In RTL simulation ``scan_out`` is low, because the chains
are stitched only in the netlist.

The chains are stitched again in the clock tree step, so the flops of one
clock leaf follow each other on a chain and every chain of the top starts
and ends beside its scan pins. Each level's flop order, from ``scan_in`` to
``scan_out``, is listed in ``scan_chains.txt`` beside its routed database
(``build/flow/results/asap7/LEVEL/REVISION``). The chains within a level
differ in length by at most one flop.

Power
-----

The block's grid reaches the M6 power pins of the partitions from M7, and
its supply pins are the M9 straps. Connect your supply to those straps. The
specification's static IR-drop limit of 3% per rail is used up inside the
block, 1.5% in a partition and 1.5% at the top, with 2 mW for each SRAM
macro. The drop of your own grid to the block comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured drop
     - Power
     - Run
   * - ``hht_stage``
     - 1.5%
     - 1.05%
     - 68.6 mW, of which the SRAMs' typical-only view gives 62.7 mW (estimate)
     - the clean build's whole ``signoff run`` of the partition
       (runs/stage_route_4.rst)
   * - ``hht``
     - 1.5%
     - 0.57%
     - 415.4 mW, each partition at its own run's power (estimate)
     - the clean build's whole ``signoff run`` of the top
       (runs/top_route_4.rst)

The top's check takes each partition at the power of the partition's own
sign-off run, so the block draws about 415 mW at the workload's activity.

Hand-off views
--------------

``make views`` writes the views of one revision into
``build/views/REVISION/``, with one folder for each level. None of them is
kept in the repository. ``MANIFEST.txt`` beside the two folders lists every
file with its size, SHA-256 and what it was made from, including the signoff
run that extracted the parasitics and the database that run judged.

.. list-table::
   :header-rows: 1

   * - View
     - Files of ``hht`` (and ``hht_stage``)
     - Made from
   * - GDS
     - ``hht.gds``
     - the routed top's ``6_final.gds``, with the partitions' layout merged
   * - LEF
     - ``hht.lef``
     - the routed database, by ``write_abstract_lef`` with the occupied
       layers blocked, pins on M4 and M5 and supply pins on M9 (M6 for
       the partition)
   * - Liberty
     - ``hht_ss.lib``, ``hht_tt.lib``, ``hht_ff.lib``
     - the routed database and the sign-off SPEF of the corner (the flow's
       own extraction for the partition), by ``write_timing_model``, one
       corner in each session
   * - Netlist
     - ``hht.v``
     - the routed top's ``6_final.v``, scan-stitched, with six instances of
       ``hht_stage`` whose netlist is ``hht_stage/hht_stage.v``
   * - SPEF
     - ``hht_ss.spef``, ``hht_tt.spef``, ``hht_ff.spef``
     - the parasitics that the level's ``signoff run`` extracted from this
       same routed database
   * - SDC
     - ``hht.func.sdc``, ``hht.shift.sdc``, ``common.sdc``
     - the committed constraints of each mode, unchanged

The partition's LEF and Liberty are the abstract that ``make
stage-abstract`` writes from its routed database with the flow's own
extraction, and the top is routed and timed on those same views. Both
levels' Liberty views are written in one OpenROAD session for each corner,
because with several corners loaded the fast view gets the slow
clock-to-output. They are written from the functional constraints without
the port driver, which ``write_timing_model`` would otherwise count into
every arc, and with the block's clock latency inside the arcs. The kit has
one set of extraction rules, so the three SPEF files of a level are one
extraction and have the same SHA-256.

The SDC files are the constraints that sign-off reads. Each mode sources
``constraints/common.sdc`` (shipped as ``common.sdc``) and the sign-off
command's ``sdc.tcl``, which places each port budget on the register nearest
the mean clock arrival. Read them from the repository root, or replace
those two lines when you load them elsewhere.

``make views`` stops with a ``views: FAIL`` line when an input is missing
or does not belong to the revision. This happens when a routed database,
GDS or netlist is missing, when the partition's abstract is older than its
routed database or was written from the placed one, and when the signoff
run of a level has no parasitics or judged a different ``6_final.odb``.
``make views-cases`` runs the target on four such inputs and passes only
when each one stops it.

Revisions and builds
--------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Contents
     - State
   * - ``base``
     - no entry aging, ``epoch`` tied low at every partition
     - routed, streamed to GDS and run whole by ``signoff run`` at both
       levels
   * - ``aging``
     - entry aging with the epoch timer, in the same outline and pins
     - not built yet

The aging revision's sources are the base sources with patches applied, as
the specification describes, and its databases are built under
``REVISION=aging``. Every target takes ``REVISION=base`` by default.
Build a revision from a clean checkout, with its sign-off runs and its
views, in this order:

.. code-block:: sh

   # both levels to GDS with the partition's abstract, sign-off, own
   # checks and the hand-off views into build/views/base
   make signoff-revision REVISION=base

``make signoff`` builds both revisions side by side (the base with 8
threads, the aging revision with 6), each signoff run with ``--record``;
``make release`` then runs the release bars on all four configurations.
You can also run the steps one at a time with ``make stage``, ``make
signoff-stage``, ``make top``, ``make signoff-top`` and ``make views``.
Each revision's sign-off runs write to ``build/signoff/REVISION/hht_stage``
and ``build/signoff/REVISION/hht``. ``make views`` refuses parasitics from a
run of the other revision's database.

Estimates
---------

These figures rest on a model that is not the final one, so treat them as
estimates:

* every path through an SRAM, because the macro has only a typical timing
  view, which the constraints derate by a further 10%
* the top's slack and its Liberty views, which time each partition by its
  abstract and not by its netlist (flat timing with ``make flat-timing``
  reads both netlists)
* every power and IR-drop figure, because the SRAM power is only what its
  view and the specification's 2 mW state, and the top's load comes from
  the placed partition

Clocks as measured
------------------

Release build 6 at commit 82a6160 (runs/release_6.rst), ``make
clock-tree`` over the flattened design at SS with the constraints' 5%
derate, from the ``clk`` pin. Each level's clock leaves are balanced on the
routed database by the flow's balancing step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Aging
   * - insertion, latest register
     - 535.8 ps
     - 535.6 ps
   * - skew over every register of ``clk``
     - 30.7 ps
     - 27.8 ps
   * - partition clock pins
     - 241.9 to 247.2 ps
     - 243.9 to 248.3 ps
   * - each partition's sinks after its pin
     - 263.2 to 288.8 ps
     - 263.6 to 287.9 ps
   * - the top's own registers
     - 512.1 to 526.8 ps
     - 515.5 to 528.9 ps
   * - lane registers of a partition, ingress with stage 1 (at most 10 ps)
     - within 8.4 ps, 8.8 ps
     - within 8.4 ps, 8.0 ps
   * - stage 6 with export (at most 10 ps)
     - 9.5 ps
     - 12.1 ps (missed)
   * - port registers of ``desc_``, ``exp_``, ``scan_`` off their mean
       (at most 10 ps)
     - 5.0, 5.3, 6.4 ps
     - 3.3, 3.8, 4.5 ps
   * - ``reg_clk`` insertion, skew
     - 122.8 ps, 46.4 ps
     - 128.5 ps, 43.3 ps

The sign-off runs of ``hht`` read the port skew as 34.1 ps (base) and
29.9 ps (aging) and the clock slew at TT as 23.2 and 26.8 ps. Budget your
clock source to the ``clk`` pin with the insertion above: the block's port
budgets count from its registers' mean arrival.

Status
------

Release build 6 is commit 82a6160, one ``make signoff`` from an empty
``build/`` (runs/release_6.rst). Every level of both revisions ends SIGNOFF
PASS. Over the flattened design the insertion, the skew, the partition-pin
and sink windows, the top's register window and flat timing in both modes
at SS and FF are met in both revisions, and every 10 ps group in the base
revision; the aging revision's stage 6 with export group, marked missed
above, is not. That miss is listed in ``signoff/pending`` with its figure,
and the README gives the figures with the runs that made them. The
partition outline, the die and the pins are frozen (the specification, RTL
freeze). Views are written with ``make views REVISION=base`` and ``make
views REVISION=aging`` (24 files each in release build 6).
