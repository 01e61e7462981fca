Specification
=============

The heavy-hitter table ``hht`` counts the largest flows of four packet pipes
for the telemetry slice of a switch. It is built in ASAP7 at 1.06 GHz
(943 ps) as a top level and six copies of the hardened stage partition
``hht_stage`` (``u_stage1`` to ``u_stage6``). Each stage holds eight banks of
128 rows in ``fakeregfile_128x64`` macros behind the wrapper
``hht_bank_ram``, so the table holds 6,144 entries in 48 macros. The
ports, registers and behaviour that you see from outside are fixed in the
interface document. This page is the plan behind them, with its
floorplan, clocking and the budgets that the implementation must meet. It
follows the architecture plan and the fixes of the plan's design review,
which the design review table lists.

Function
--------

Every cycle each pipe can present one descriptor with a 104-bit flow key.
The ingress folds each key into a 40-bit digest with the CRC-40 network and
merges lanes that carry one digest in the same cycle into the lowest of them.
Each pipe then owns one lane through the table. A lane carries 65 bits
(valid, digest and a 24-bit count).

Each stage hashes a lane's digest with its own 410-bit key into a bank and a
row, arbitrates the banks, and updates the row by the rules in the
interface document. Stage 1 always takes in the new flow and carries out
the entry that it displaces. Later stages add a matching count, or keep the
larger of the stored and carried entries and carry the other on. Entries
that leave stage 6 above ``THRESHOLD`` go through a 16-entry FIFO to the
64-bit export stream. The core side of the register block drives a
registered configuration bus (``cfg_``) to every stage for the keys, the
stage counters and table reads.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - I0
     - ingress
     - descriptor registers at the west pins
   * - I1
     - ingress
     - CRC-40 digest, merge of equal digests, lane registers
   * - S0
     - stage
     - lane input registers at the west pins
   * - S1
     - stage
     - keyed fold, registered bank and row
   * - S2
     - stage
     - arbitration, lane-to-bank crossbar, read address register
   * - S3
     - stage
     - read address carried to the macro, which samples it at the end of S3
   * - S4
     - stage
     - compare and update into the write-back register, carried entry
   * - S5
     - stage
     - SRAM write from the write-back register, bank-to-lane crossbar, lane
       output registers at the east pins
   * - E0, E1
     - export
     - lane registers, threshold test, FIFO, record on ``exp_valid``

Stages S0 to S5 repeat in each partition. A lane that loses arbitration is
delayed alongside the bank pipeline, so it leaves the stage in the same
cycle as the entries carried out in its cycle.

Bank loop
---------

The compare and update of a bank closes in one cycle, because a flow that
repeats on consecutive cycles must see its own count. In S4 the bank
selects the SRAM read data or a forwarded entry, compares digest and count
with the winning lane, and writes the result into the write-back register.
In S5 that register writes the macro and is also the forwarding source, so
the loop runs from the macro or the write-back register back to the
write-back register.

The macro samples a read at the same edge that commits the update made two
cycles earlier, and its result for a read and a write of one row at one edge
is not relied on. The bank therefore keeps the last two updates (the
write-back register and a one-cycle copy of it) with their rows,
and forwards the newer one that matches. The row compares for both sources
are made in S3 and registered, so only the data select sits on the loop.
Table reads, the clear walk and, in the aging revision, the aging walk use
the same path and see forwarded entries too.

The loop ends at a flop because of the macro's 50 ps hold time. Had it ended
at the macro's write-data pins, the shortest path there at FF (about 39 ps
for a clock-to-output and one mux) would miss the 50 ps hold plus 8 ps of
uncertainty, and the hold buffers would sit on the loop itself. That would
cost 50 to 125 ps at SS on 512 pins per partition (8 banks of 64 bits). With
the write-back register, the padding goes on the branch from that register to
the macro pins, after the tap that feeds the forwarding select. Keep it off
the common net ahead of that tap.

Arbitration
-----------

Each bank has five requesters: the four lanes and a priority requester. The
priority requester serves table reads from the register port, the clear walk
and, in the aging revision, the aging walk. It wins over the lanes, and
among the lanes the lowest wins. Two lanes on one bank are resolved this way
whether or not they name the same row. A losing lane passes through
unchanged and is counted in ``LANE_LOSSES``.

Clear
-----

A clear starts on a write of ``CTRL.CLEAR`` and after every core reset. The
ingress closes, and every lane entry in flight in every stage is dropped and
counted. Each stage then lets its pipeline drain for 8 cycles and walks its
128 rows, writing zero to one row of all eight banks per cycle, with the walk
holding the write port. A clear therefore takes about 136 cycles of ``clk``
(128 ns). A table read waits for the walk to end, and the register port holds
its acknowledge until then.

Aging hooks
-----------

The aging revision stamps each entry with a 2-bit epoch taken from two count
bits, so its count saturates at 2^22-1. A top timer advances the epoch at a
period set through the register port, and an entry from an older epoch has
its count halved once per elapsed epoch, up to three times, inside the bank
loop. An aging walk on the priority requester restamps every row at least
once per epoch, because the 2-bit stamp wraps after four epochs.

The base revision already contains everything that the aging revision needs
at its boundaries, so the outline, pins and partition outlines stay the same:

* the ``epoch[1:0]`` port of ``hht_stage``, driven low and unread in the base
* the ``EPOCH_PERIOD`` register address, which reads zero in the base
* the priority requester, used by table reads, the clear walk and the aging
  walk
* at least 100 ps of slack on the bank loop, for the halving
* partitions sized at 44% utilization, which about 8% more logic raises to
  about 46% (estimate), close to the 47% that the customer's requirements,
  Final RTL drop, expect

The aging revision is built from the base sources with a patch under
``eco/``.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Ingress
     - 2
   * - Stages, 6 each
     - 36
   * - Export, FIFO empty
     - 2
   * - Total, 6·STAGES+4
     - 40
   * - Budget, 6·STAGES+6
     - 42

The latency is measured for a lone descriptor on an idle table with the FIFO
empty. Under load a low threshold can hold a record in the FIFO for up to 16
cycles, so a loaded measurement is not a latency figure.

The table takes four descriptors every cycle and never stalls, so the
throughput figure is the number of descriptors taken in per cycle in the
sustained workload. It must be at least 4. Bank updates are not the figure,
because four random lanes reach on average 3.31 of the eight banks, so about
0.69 lanes per cycle lose at stage 1 and pass through. The bench reports the
stage-1 grant rate and the contention of each stage beside the figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - ``func``
     - 943 ps
     - ingress, stages, export, core side of the register block
   * - ``reg_clk``
     - ``func``
     - 4 ns, asynchronous to ``clk``
     - register port front end
   * - ``clk``, ``reg_clk``
     - ``shift``
     - 10 ns
     - scan chains

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
28 ps of setup uncertainty and 8 ps of hold uncertainty. The SRAM has a
typical-only timing view, so its arcs carry a further 10% derate and every
figure that rests on them is an estimate.

The register port crosses into ``clk`` through a four-phase handshake with
two-flop level synchronizers on request and acknowledge. Address, write data
and read data are held stable while the handshake is active and are
qualified by it. These crossing registers have no reset and change only while
the receiving side reports idle, so a reset of one domain does not change them
under the other.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and each passes
through a two-flop synchronizer of its own domain. Every register uses a
synchronous reset from that synchronizer, because the ASAP7 scan flops have
no asynchronous reset. Clocks must therefore run during a reset.
``hht_stage`` receives the synchronized core reset and delays it by two more
registers before it fans out.

Each domain's reset state is synchronized into the other. The handshake of
both sides returns to idle when either is reset, and an access waits with
``reg_ack`` low while the core is in reset or clearing, except for one
performed just before a core reset (interface document, Resets, row
"``rst_n`` during an access"). Each reset can be asserted alone, in
mid-traffic or mid-access, and the outcome of every case is given in the
interface document, Resets. An ``ENABLE`` write that is held over a core
reset is refused while ``STATUS.CORE_RESET`` is set, so the table cannot
start with the identical reset keys.

Test
----

The design is full scan. At scan insertion after synthesis every flop
becomes an SDFH scan flop of the ASAP7 library and the chains are stitched.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Stitched in
   * - 0 to 23, four per stage
     - ``clk``
     - ``hht_stage``, at its south scan pins
   * - 24 to 26
     - ``clk``
     - top
   * - 27
     - ``reg_clk``
     - top

No chain mixes clocks. The top has 28 ``scan_in`` and 28 ``scan_out`` pins
and ``scan_en`` on the south edge. Every clock gate is an ICG behind a
wrapper whose test enable is ``scan_en``, so gated flops shift.

The scan ports stand in the RTL. The top connects bits 4k to 4k+3 to the
partition ``u_stage(k+1)``, and its own four ``scan_out`` bits and every
partition's ``scan_out`` read 0 until the layout stitches them. After the
floorplan every DFFHQN flop is swapped for the SDFH flop of the same drive.
After global placement the flops of each clock are ordered along a Hilbert
curve over the die and cut into chains of equal length, which keeps each
hop short (1.6 um on average in the partition). SDFH has only ``QN``, so
every hop inverts. A chain never ends on a synchronizer's first stage. The
stitcher writes the chain listing ``scan_chains.txt`` next to the database.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
   * - ``hht_stage``
     - 0 to 3
     - 1,280, 1,281, 1,281, 1,281
   * - ``hht``, ``clk``
     - 24 to 26
     - 725, 725, 726
   * - ``hht``, ``reg_clk``
     - 27
     - 95

The scan shift simulation (``make scan-sim-stage``, ``make scan-sim-top``)
flushes a random pattern through every chain of the routed netlist with
``scan_en`` high and every functional input unknown. Each chain must return
its pattern after exactly its listed length, inverted once per flop. A
broken chain, an unknown ``scan_out``, a length that differs from the
listing, or a scan flop on no chain fails the run. The top is simulated with
the partition's routed netlist in all six instances.

Partitions and floorplan
------------------------

The six partitions stand in one row from west to east in stage order, with
channels of at most 12 um. Every lane hop is a straight run across one
channel from a partition's ``lane_out_`` pins to the next partition's
``lane_in_`` pins at the same height. The top's own logic sits in four
strips around the row.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width
     - Contents
   * - West
     - 24 um (estimate)
     - ingress, beside the ``desc_`` pins
   * - East
     - 24 um (estimate)
     - export unit, beside the ``exp_`` pins
   * - North
     - 20 um (estimate)
     - register block, configuration bus, clock trunk, clock and reset pins
   * - South
     - 12 um (estimate)
     - scan routing and ``scan_`` pins

The partitions route to M6, so the top crosses them only on M7 and can place
no cell over them. A net whose pins lie on opposite sides of the row, north
against south or west against east, more than 100 um apart, is therefore
buffered around the row through the nearer strip, with a repeater every
60 um, and never as one span over it: such spans of 220 um broke the slew
limit at up to 529 ps in the third pass. A net whose pins lie on adjacent
sides, a west or east strip against the north or south strip, more than
100 um apart, is buffered along its path through the strips, round the
corner: the rebuilt aging top kept such a span of 227 um at 342.6 ps.

The sizes below are derived from the estimates of the customer's
requirements, Estimates, and are reset by trial synthesis. The outline is
fixed at RTL freeze. Utilization counts the macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Partition cells
     - 26,000 (estimate)
     - customer's estimate
   * - Partition cell area
     - 3,900 um² (estimate)
     - 0.15 um² per cell
   * - Partition macro area
     - 2,250 um²
     - 8 × 8.36 × 33.6 um
   * - Partition area
     - 14,000 um² (estimate)
     - 6,150 um² at 44%
   * - Partition outline
     - 64.8 × 216 um (estimate)
     - 14,000 um²
   * - Die width
     - 497 um (estimate)
     - 24 + 6 × 64.8 + 5 × 12 + 24
   * - Die height
     - 248 um (estimate)
     - 20 + 216 + 12
   * - Aspect ratio
     - 2.0 (estimate)
     - 497 / 248

Inside a partition the eight macros stand near the middle in two columns of
four, back to back (16.7 um wide and 134.4 um tall without gaps). Banks 0 to
3 form the west column with their pins facing west toward the hash and the
arbiter. Banks 4 to 7 form the east column facing east toward the output
crossbar. The macros block M1 to M4 and M5 runs north to south, so the lanes
cross the columns on M6 and through the gaps between macros on M2 and M4.
The congestion map of the first placement decides whether this
arrangement stands.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``hht_stage`` ports
     - Pins
     - Average pitch
   * - West
     - ``lane_in_``
     - 260
     - 0.83 um (estimate)
   * - East
     - ``lane_out_``
     - 260
     - 0.83 um (estimate)
   * - North
     - ``clk``, ``rst_n``, ``stage_first``, ``epoch``, ``cfg_``
     - 118
     - 0.55 um (estimate)
   * - South
     - ``scan_``
     - 9
     - 7.2 um (estimate)

The ``clk`` pin sits at the same place on every partition's north edge.
``lane_out_`` pins sit at the same heights as the ``lane_in_`` pins of the
same lane and bit.

Partitions route signals up to M6 and the top up to M7. M8 and M9 carry the
top's power grid, which reaches the M6 power pins of each partition. The M6
power straps inside a partition are kept sparse over the macro columns to
leave tracks for the lanes.

Clock insertion and skew
------------------------

Insertion delay is at most 595 ps from a clock pin to every flop and SRAM,
and skew over the flattened design is at most 100 ps, because the pipes and
the collector are balanced to the same insertion. Both are read at SS with
the 5% late derate at both ends. The budget is given as windows rather than
as a split of one number, and every figure below is read the same way.

.. list-table::
   :header-rows: 1

   * - Segment
     - Window at SS with derate
   * - Top ``clk`` pin to the six partition clock pins
     - 220 to 260 ps, the six within 20 ps of each other
   * - Partition clock pin to each flop and SRAM clock pin
     - 250 to 300 ps
   * - Top ``clk`` pin to the top's own registers
     - 470 to 560 ps
   * - Top ``clk`` pin to any sink, the specification's limit
     - at most 595 ps

Two groups are held tighter than the windows. A lane hop has no logic and
fails hold at FF beyond about 24 ps of skew, so a partition's ``lane_in_``
and ``lane_out_`` registers lie within 10 ps of each other, and the ingress
registers that drive stage 1 and the export registers that take stage 6's
lanes lie within 10 ps of those lane registers. The top's port budgets count
from the mean arrival at each interface's port registers, so each
interface's port registers lie within 10 ps of their mean, with the clock
gates inside the balanced subtree.

The partition's tree is built by the flow's tree builder from the ``clk``
pin with SLVT buffers, with the SRAM clock pins taken off the net. Each SRAM
then gets a clock buffer of its own, fed from the net above the leaf buffer
of the nearest ungated register. The builder's balancing delays are removed,
and every leaf net is brought to 275 ps after the pin. A leaf that is more
than 6 ps early gets a pad buffer at the highest cell above it whose leaves
all stay inside the tolerance after the pad, so a gated subtree moves as
one. A leaf that is late gets a faster master on the cells above it.

At the top the six partition pins get a trunk of their own: a repeater over
each partition in the north strip and a branch buffer over each pin, padded
until the six arrivals lie within 12 ps, then delayed at the root to 240 ps.
The trunk's root and spine nets are routed with twice the spacing and the
width tables' next width. Each strip's registers and clock gates get a root
buffer of their own, fed from the clock port through repeaters every 60 um
along the north strip and down its own strip, so that no clock span above a
root is longer than the trunk's and the placement estimate that the tree is
balanced on holds once routed. The tree builder makes one subtree a strip
below each root and below every clock gate. Each strip's root is then
delayed until its latest leaf meets the partitions' insertion (the pins'
mean arrival plus the midpoint of the partition view's clock latency), and
every earlier leaf is padded up to it as in the partition. Clock nets are
routed on M5 and M6 in the partition and on M5 to M7 at the top.

Insertion, skew, the windows and the tight groups are read over the
flattened routed design by ``make clock-tree``, at SS with the derates of
the functional constraints, at every register and SRAM clock pin of the top
and the six partitions.

Bank-loop budget
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 943
   * - Setup uncertainty
     - −28
   * - SRAM clock to output at SS, 218 typical with 10% derate
     - −240 (estimate)
   * - Flop setup
     - about −25 (estimate)
   * - Left for select, compare and update
     - about 650 (estimate)
   * - Slack kept for the aging revision
     - at least 100
   * - Logic budget in the base revision
     - about 550 (estimate)

The logic delay is read with 5% OCV. The loop from the write-back register
starts with a flop's clock-to-output instead of the macro's, so the path from
the macro is the one that sets the budget.

Lane hops and partition port budgets
------------------------------------

A lane hop runs from a ``lane_out_`` register across a channel to the next
``lane_in_`` register with no logic between. No partition's own timing sees
the whole hop, and there are seven hops of 260 bits (ingress to stage 1,
five between stages, stage 6 to export), 1,820 bits in all. Hold decides the
skew budget.

.. list-table::
   :header-rows: 1

   * - Hold at FF
     - ps
   * - Shortest hop, no logic
     - about 57 (estimate)
   * - Hold uncertainty
     - −8
   * - OCV on the non-common clock paths
     - about −25 (estimate)
   * - Skew that the hop tolerates
     - about 24 (estimate)
   * - Skew budget at the partition clock pins
     - 20

For setup a hop has 943 − 28 = 915 ps. Each partition keeps at most 265 ps
of it, from a lane register's clock pin to the ``lane_out_`` pin or from the
``lane_in_`` pin to a lane register with its setup, so the two sides take
530 ps. The remaining 385 ps cover a straight run of at most 12 um, the
20 ps of skew between partition clock pins and about 25 ps of OCV on the
clock paths that the two partitions do not share, so most of it is margin.

For hold the hop must exceed the hold time by 53 ps (8 ps of uncertainty,
20 ps of skew and 25 ps of OCV). The sending partition is held to deliver
its ``lane_out_`` pin at least 33 ps after its mean clock arrival, its own
8 ps of uncertainty included, and the receiving partition covers its hold
time plus 28 ps from the ``lane_in_`` pin. Together that is 61 ps, so any
padding is placed inside the partitions and none is needed in the channel.

Every other port of ``hht_stage`` is registered on both sides too. The
``cfg_``, ``epoch`` and ``rst_n`` inputs come from top registers in the north
strip and the ``cfg_`` outputs go to top registers there, up to about 260 um
away. The top keeps 500 ps for its register and the buffered route, and the
partition 415 ps. ``stage_first`` is tied at the top. The scan ports are
given half the cycle in functional mode and 3 ns in shift.

In the partition's constraints the port delays are taken from the mean clock
arrival at the partition's registers. That arrival also stands for the far
register's clock, because the top balances every register to the same total
insertion. The budgets are set in the partition's sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max delay
     - Min delay
     - Left to the partition
   * - ``lane_in_``
     - input 650 ps
     - input −20 ps
     - 265 ps
   * - ``lane_out_``
     - output 650 ps
     - output −25 ps
     - 265 ps, at least 33 ps at FF
   * - ``cfg_`` inputs, ``epoch``, ``rst_n``, ``stage_first``
     - input 500 ps
     - input 0
     - 415 ps
   * - ``cfg_`` outputs
     - output 500 ps
     - output 0
     - 415 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 470 ps
     - 0
     - 445 ps

Hold on the ``cfg_``, ``epoch`` and ``rst_n`` paths is fixed at the top,
because top registers are balanced only within the 100 ps flat skew, not the
20 ps of the partition clock pins. Flat timing across the hierarchy checks
both kinds of path. These figures were checked on the placed views of the
partition, which have ideal internal clocks, so they are estimates:
``lane_out_`` clock to output 102 to 171 ps at SS and 52 to 85 ps at FF,
``lane_in_`` setup 77 to 112 ps, ``cfg_`` setup 43 to 68 ps.

Power and threshold voltage
---------------------------

The static IR-drop limit of 3% per rail is divided between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - IR-drop share
     - Load
   * - ``hht_stage``
     - 1.5%
     - 8 macros at 2 mW each, and the partition's logic and clock
   * - ``hht``
     - 1.5%
     - each partition at the power of its own sign-off run, and the top's logic and clock

Most of a partition's drop lies in its M1 and M2 rails and in the stacked
vias up to M5, where routing tracks are scarce. Its first routed grid, with
M5 straps at 5.4 um and M6 straps at 10.8 um, dropped 1.21%, and a grid at
half pitch that would have met the first plan's 0.5% stopped detailed
routing. The top's drop from its M9 pins to each partition's M6 pins runs
through thick metal in layers with spare tracks, so the top takes the same
1.5% at about 1.5 times the first plan's load. The top's check takes each
partition at the power of the partition's own sign-off run (69.3 mW in the
first routed pass), so the top carries about 420 mW, and a lower figure is
never given to it. The strips' cells drop like a partition's, so the strips
keep M5 and M6 straps at least as dense as the partition's grid.

LVT is the primary threshold voltage. SLVT is used only for timing repair
and is limited to 28% of the cells at each level, about 7,280 cells in a
partition and 3,920 at the top (estimates).

Stage count
-----------

The stage count ``STAGES`` is a package parameter, planned at 6. After trial
synthesis it is set between 6 and 8 to the value that brings the placed
cell count (top plus ``STAGES`` partitions) nearest to 170,000. With the
estimates, 14,000 + 6 × 26,000 = 170,000. Each added stage adds 1,024
entries, eight macros and six cycles of latency and leaves the throughput
unchanged.

The design turned out larger than the estimate. Placed, it was about
6 × 30,265 + 10,798 = 192,400 cells at trial synthesis, and routed, with its
clock trees, scan and hold and repair buffers, it is about 6 × 34,955 +
13,900 = 223,600 cells without fill (the base revision's third pass). The
corrected planned size is therefore about 192,000 cells as placed, at 6
stages, the lowest count allowed and the nearest to 170,000. Seven stages
would give about 222,000 as placed.

Note that 7 or 8 stages would place 56 or 64 macros, against the 48 of the
customer's requirements, Scope. They would also widen the die to about 574 or
650 um (ratio 2.3 or 2.6), so the partition outline must then be re-derived
to keep the die near 2:1.

Trial synthesis
---------------

The first synthesis of the partition and the placements of both levels
reset the estimates. The synthesis column is the partition's first
synthesis, and the placed column is the clean rebuild of the run table
(``runs/``). The partition's own cells came out 16% over
the estimate and the top's 22% under it, so the whole design is about
192,400 cells as placed. Seven stages would give about 222,000, so the stage
count stays at 6, the lowest allowed and the nearest to 170,000. The
partition outline was sized from the first synthesis at 44% and stays at
70.416 × 216 um, which makes the die 524.88 × 248.4 um with channels of
10.8 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Trial synthesis
     - Placed
   * - ``hht_stage`` cells
     - 26,000
     - 30,823 with 8 macros and 5,107 flops
     - 30,265, taps aside
   * - Top cells of its own
     - 14,000
     - 9,856 with 6 partitions
     - 10,798
   * - Total cells, six stages
     - 170,000
     - about 194,800
     - about 192,400
   * - ``hht_stage`` utilization
     - 44%
     - 43.8% (4,125 um² of cells, 2,247 um² of SRAM)
     - 46.2%
   * - Partition outline
     - 64.8 × 216 um
     - 70.416 × 216 um
     - 70.416 × 216 um
   * - Die
     - 497 × 248 um
     - 524.88 × 248.4 um (2.11:1)
     - 524.88 × 248.4 um
   * - ``STAGES``
     - 6
     - 6
     - 6

RTL freeze
----------

The RTL is frozen from the first full pass through sign-off. The partition
outline, the die and the pin placement of both levels are fixed from here,
and a later RTL change needs a reason from a report, a review finding or a
failing test, recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Measured by
   * - Partition outline
     - 70.416 × 216 um (15,210 um²), core 68.256 × 213.84 um
     - sized at 44% of the core by the first synthesis (43.8%), 52.0% of
       the core routed (``make check-layout-stage``)
   * - Die
     - 524.88 × 248.4 um (130,380 um²), 2.11:1
     - ``make check-layout-top``
   * - Channels between partitions
     - 10.8 um
     - ``make check-layout-top``
   * - Pins
     - as placed by ``flow/hht_stage/io.tcl`` and ``flow/hht/io.tcl``
     - the pin checks of ``make check-layout-stage`` and ``make
       check-layout-top``

The RTL changes of the first full pass, each with the report behind it, are
listed in ``runs/rtl_changes.rst``.

Aging revision
--------------

The aging revision is the final RTL drop. It makes a flow's count decay
with time, so that a flow that was heavy long ago cannot hold a row against
a flow that is heavy now. The interface document, Aging revision, gives
every rule that you can see at the ports. This section is the plan behind
it. The revision is built from the frozen base sources and patches, in the
same outline, pins and partition outlines.

Stamp and halving
~~~~~~~~~~~~~~~~~

Bits 23:22 of the stored count become a 2-bit epoch stamp, and the count
keeps 22 bits. The SRAM word, the write-back register, the forwarding
sources and the lanes keep their widths. Only the bank knows about the
stamp: it strips the stamp from every entry that it sends out, so lanes,
table reads and export records carry a plain count.

The halving sits inside the bank loop, in front of the compare and the
adder. For each of the three candidates (SRAM data, write-back register,
older copy) the bank subtracts the candidate's stamp from the epoch
register of the update step and shifts the count right by the difference.
The shift is two 2:1 steps, by one bit and by two, selected by the two
bits of the difference. The adder, the compare and the saturation then work
on the aged count, and the write-back register takes the update step's
epoch as its stamp. The epoch travels with each bank's request through its
own gated registers, so that synthesis cannot merge the eight banks' copies
into one register far from most of them.

A walk step and a table read use the read path of the bank, which ages the
row and writes it back without carrying it out, so the walk adds no request
kind to the bank.

Epoch timer and walk
~~~~~~~~~~~~~~~~~~~~

The timer and ``EPOCH`` are in the core side of the register block, and
``EPOCH`` drives the ``epoch`` pins of all six partitions from one register
in the north strip. The timer is a 32-bit down counter loaded with
256 × ``PERIOD`` − 1. The units of 256 cycles give a 24-bit field a range
from the shortest period that covers a walk to about 4 s.

Each stage registers ``epoch`` at its pins. The clear sequencer, which
already owns the priority requester for the clear walk, holds the epoch in
force at the arbiter and starts the aging walk when the registered pins
differ from it. The walk steps once every 8 cycles, which spreads its cost
over the epoch instead of stopping every lane for 128 cycles in a row. A
table read that meets a walk step waits one cycle. A clear stops the walk,
because the rows are zero afterwards.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
     - Derivation
   * - Walk, first step to last
     - 1,017
     - 127 × 8 + 1
   * - Last write of a walk after the advance
     - 1,021
     - 2 to the first step, 1,016 to the last, 3 to its write
   * - Shortest period
     - 2,048
     - 8 × 256, the smallest multiple of 256 that covers two walks
   * - Walk share at the shortest period
     - 6.25%
     - 128 / 2,048

A walk therefore ends before the next advance at any period, so no row is
more than one epoch old when it is next read. The selections for two and
three elapsed epochs are kept, since the customer's requirements, Final RTL
drop, ask for up to three halvings, but in normal operation no request
reaches them.

Size and loop timing
~~~~~~~~~~~~~~~~~~~~

The base revision keeps at least 100 ps of slack on the bank loop for the
halving. The aging revision adds the XOR and the two shift steps, about
three gate levels, to the paths from the macro, and the adder and compare
lose two bits. The loop must close at 943 ps at SS with 5% OCV, as the base
does.

The partition of each revision was synthesized and placed with the same
flow settings (``make stage-synth`` to ``make stage-place-repair``) and read
by ``make stage-timing`` on the repaired placement, at SS with ideal clocks
and estimated parasitics, so the timing figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Aging
   * - Cells at synthesis
     - 28,455
     - 31,069 (+9.2%)
   * - Flops
     - 5,123
     - 5,170
   * - Cell area at synthesis, SRAMs aside
     - 3,920 um²
     - 4,160 um² (+6.1%)
   * - Utilization placed, cells and SRAMs
     - 46.7%
     - 50.1%
   * - Bank loop from the SRAM
     - +130.6 ps
     - +47.3 ps
   * - Bank loop from the forwarding registers
     - +208.9 ps
     - +82.6 ps
   * - Worst slack
     - +61.8 ps
     - −29.2 ps on 154 endpoints

The halving costs about 120 ps at SS on every path from the macro, which is
more than the 100 ps that the base revision kept. The worst path runs from
the macro through the halving and the compare into the carried entry's
select, which the base revision had only 62 ps ahead of the clock. The
floorplan step still holds the write-back registers to 100 ps of extra
setup uncertainty, so repair favours the loop. Without that margin, repair
balances the two, and the worst slack is −3.5 ps on 24 endpoints of the
loop at 48.9% utilization. Synthesis builds the compare and the adder as
carry chains of about twelve levels, because it takes the macro's output to
arrive at the clock edge. The aging revision therefore does not yet close
at placement, and its timing is open.

Build
~~~~~

The base sources are never edited for the aging revision. Each change is a
unified diff under ``eco/``: ``eco/model.patch`` for the reference model and
its case writer, ``eco/rtl.patch`` for the RTL, and the testbench's own
patch. ``make aging-src`` copies ``rtl/``, ``model/``, ``tb/``, ``designs/``,
``tests/cases/`` and ``scripts/sources.py`` into ``build/aging/src/`` and
applies every ``eco/*.patch`` there in sorted order with ``patch -p1``. A
reject or a hunk that needs fuzz stops the build. ``make aging-cases`` then
writes the aging revision's bench cases into ``build/aging/src/tests/cases/``
with ``model/gen_cases.py --revision aging``, and ``make aging-lint`` reads
the patched RTL with Verilator and compiles it with the bench in Icarus.

``designs/hht.aging.json`` and ``designs/hht_stage.aging.json`` describe
the aging revision to ``signoff`` and to ``scripts/sources.py``. Their
files lie in ``build/aging/src/``, so run ``make aging-src`` first.

Verification
~~~~~~~~~~~~

The aging bench reads its cases from ``build/aging/src/tests/cases/``. Its
runs are named as below, and each uses the rules of the interface document,
Aging revision.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=aging_age``
     - Rows halved once per elapsed epoch before compare and add, in every
       stage and update rule, and a row left idle for more than four epochs
       halved once in each of them, so its stamp never wraps
   * - ``+test=aging_repeat``
     - A flow repeating on consecutive cycles across an epoch advance sees
       its own count, halved exactly once
   * - ``+test=aging_walk``
     - Every row restamped in every epoch, lanes and table reads that meet
       walk steps, a clear during a walk and an advance during a clear
   * - ``+test=aging_saturate``
     - Counts that stop at 4,194,303 in every stage and stay there until
       the next epoch halves them
   * - ``+test=aging_timer``
     - ``EPOCH_PERIOD`` fields, the shortest and longest periods, refused
       values and ``PERIOD_REFUSED``, a write of zero, a restart by a write,
       and ``EPOCH`` read back
   * - ``+test=aging_reset``
     - ``rst_n`` alone and ``reg_rst_n`` alone in mid-epoch and during an
       ``EPOCH_PERIOD`` write, and an access in the first cycle after each

Runs that start from preloaded rows (``aging_age``, ``aging_repeat``,
``aging_walk`` and ``aging_saturate``) need the bench's preload module, which
writes the SRAM models through the hierarchy. Sign-off's bench may not reach
inside the design, so these four run with ``make bench-preload
REVISION=aging``, as the base revision's ``saturate`` run does. Sign-off's
bench of the aging revision has twelve runs: ``aging_timer`` and
``aging_reset``, and ten of the base runs (``workload``, ``latency``,
``repeat``, ``table_race``, ``clear``, ``core_reset``, ``digest``,
``overflow``, ``reg_reset`` and ``keys``) with cases from the aging model.
The two random runs stay in the base revision's sign-off.
