Integration
===========

``hht`` is a hardened block of 524.88 × 248.4 um that you place
once for each table of the switch. Each table serves four of the eight
packet pipes and one telemetry collector. The block contains six
``hht_stage`` partitions and 48 SRAM macros, and it routes signals up to M7
and power on M8 and M9. Its ports and registers are specified
in the interface document, and its plan and floorplan in the
specification.

Instantiation
-------------

The block has no parameters. The stage count is fixed when the block is
built, and ``STAGES`` reads it back. The base and aging revisions have the
same ports, outline and pin positions, so one instance serves both.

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

Connect pipe ``p`` to ``desc_valid[p]`` and ``desc_key[104p+103:104p]``. The
descriptor pins are on the west edge, the export stream on the east edge,
the register port, clocks and resets on the north edge and the scan pins on
the south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``reg_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

Balance the pipe and collector registers to the block's insertion delay,
which is at most 595 ps from the ``clk`` pin to every flop and macro. The
port budgets below assume it.

Both resets are active low and asynchronous at the pins. Inside, each is
sampled by a two-flop synchronizer on its own clock, so keep both clocks
running while a reset is asserted, and hold each reset low for at least three
rising edges of its clock. At power-up, assert both resets and release them
in any order. Later you can assert either one alone, and the other domain
keeps working as described in the interface document, Resets.

After ``rst_n`` is released the table clears itself in about 136 cycles of
``clk``. A register access made meanwhile waits with ``reg_ack`` low, and
descriptors are refused and counted until software sets ``CTRL.ENABLE``.

Software start
--------------

Start the table with the sequence given in the interface document,
Register port:

#. Write 1 to ``STATUS.CORE_RESET``.
#. Write the 13 key words of each stage, with a different key in every
   stage.
#. Write ``THRESHOLD``.
#. Write 1 to ``CTRL.ENABLE``.

Each access takes about ten ``reg_clk`` cycles, so the 81 writes take about
3.2 us. Read ``STATUS`` first if you must see every core reset. If
``STATUS.ENABLE_REFUSED`` is set after step 4, a core reset came during the
sequence, so start again from step 1.

Port timing
-----------

Each figure is the time that your side of the path may take in functional
mode. For an input it runs from your register's clock edge to the block's
pin, and for an output from the pin to your register's clock edge with its
setup. The block takes the rest of the cycle less 28 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Your side
     - Block side
   * - ``desc_valid``, ``desc_key``
     - ``clk``
     - 425 ps
     - 490 ps
   * - ``exp_valid``, ``exp_data``, ``exp_ready``
     - ``clk``
     - 470 ps
     - 445 ps
   * - ``reg_`` inputs and outputs
     - ``reg_clk``
     - 1.6 ns
     - 2.372 ns

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_L`` and
every output loaded by 4 fF. Drive the inputs at least as strongly and keep
each output load within 4 fF, or add a buffer next to the pin. In shift mode
every port has 3 ns on your side of a 10 ns cycle.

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
In RTL simulation ``scan_out`` is low, because the chains are stitched only
in the netlist.

Power
-----

The block's power grid is on M8 and M9 and reaches the M6 power pins of the
partitions. Connect your supply to the block's grid on M9. The
specification's static IR-drop limit of 3% per rail is used up inside the
block (0.5% in a partition, 2.5% at the top), taking 2 mW for each macro
(96 mW for the 48 macros), so the drop of your grid to the block comes on
top of it.

Hand-off views
--------------

The views below are planned for each revision, built by make into
``build/handoff/base`` and ``build/handoff/aging`` and not kept in the
repository. They need the routed design, so the make target that writes
them does not exist yet.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``hht.gds``
     - layout with the six partitions merged
   * - LEF
     - ``hht.lef``
     - outline, pins and obstructions up to M9
   * - Liberty
     - ``hht_ss.lib``, ``hht_ff.lib``
     - timing model at SS and FF
   * - Netlist
     - ``hht.v``
     - scan-stitched gate-level netlist with the partitions
   * - SPEF
     - ``hht.spef``
     - extracted parasitics of the routed top
   * - SDC
     - ``hht.sdc``
     - constraints of the ``func`` and ``shift`` modes

Status
------

The base revision's partition and top are routed and streamed to GDS, and
each has had a whole ``signoff run``. Neither is signed off: every miss is
listed in ``signoff/pending`` with its figure and cause, and the README gives
the figures with the runs that made them. The partition outline, the die
and the pins are frozen (the specification, RTL freeze). The hand-off views
above are not written yet.
