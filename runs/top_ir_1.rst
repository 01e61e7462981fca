hht, static IR drop
===================

The top's whole ``signoff run`` found 7.59% of drop on VDD in the north
strip, while VSS on the same straps stayed within the 2.5% that the
specification then gave the top. That run loaded each partition with the
estimate of 44.8 mW in ``signoff/hht.toml``. Without that override each
partition counts with the 69.28 mW of its own sign-off run, and the top
carries 420.7 mW (``power_mw``), of which 415.7 mW is the six partitions
(``macro_power_mw``). Every figure below is at that load, against the
specification's 1.5% share for the top.

The runs used the routed top of commit 95c930b. Its grid was removed in an
OpenROAD session and rebuilt by pdngen from ``flow/hht/pdn.tcl``, without
rerouting, and each database was judged by ``signoff run --only
power,grid,ir`` (or ``--only ir``) on the sources of commit 8f487d6, with a
copy of the top's configuration that has no ``macro_mw`` entry. The same
run on the routed grid read::

   fail drop/VSS: 3.4024 % (at most 1.5), 23.8 mV at u_stage5 (384.264, 117.776)
   fail drop/VDD: 7.595 % (at most 1.5), 53.2 mV at wire4193 (304.722, 229.23)

North strip rail
----------------

The worst VDD node lies on the M1 and M2 rail at y = 229.23 um, the VDD
rail at the bottom of the north strip's first row. Traced layer by layer at
x = 304 um, the two nets differ only in the stacked vias from M2 to M5.

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
   * - First rail of the north strip
     - y = 229.23 um
     - y = 229.50 um
   * - M2 to M5 stacks on that rail
     - 18 over the die, none between the channel straps at x = 266.2 and
       341.8 um
     - 97, one on every M5 strap
   * - Lower end of the M5 straps over the partitions
     - y = 229.747 um (second rail)
     - y = 229.477 um (first rail)
   * - Nearest M5, M7 and M9 strap (x), M6 and M8 strap (y)
     - 303.9, 306.0, 309.1 um and 234.0, 244.3 um, all joined
     - 303.7, 305.2, 306.7 um and 233.6, 241.9 um, all joined

The partitions end at y = 228.096 um, and their 1.08 um halo in the grid
reaches 229.176 um. The first row of the north strip starts only 0.054 um
above that with its VDD rail, and no M5 strap of the core grid reached the
rail. pdngen's failed-via report listed nothing there, so no strap crossed
it. The rail was fed from the channel straps, 81 um apart, and the cells of
that row drew their current through up to 37 um of rail. The VSS rail of
the same row lies 0.27 um higher, where the straps reach it.

The halo of the partitions' grid is now 0.54 um on the north side. Every
full-width rail of both nets then has 97 stacks (VDD gains 79), and the M5
straps still end at the first rail, inside the rows. With this change alone,
VDD read 3.64% at ``u_stage2`` and VSS 3.40% at ``u_stage5``, so the
partitions' connection was the next limit.

Partition connection
--------------------

Sign-off's solver draws a partition's current from the middle of each of its
M6 pin bars. The bars run the partition's width at a pitch of 10.8 um, with
VSS 0.384 um below VDD. Each bar's current left that point along 2.4 um
(VSS) or 3.2 um (VDD) of 0.288 um M6 to reach the nearest M7 strap, at
1.32 ohm/um. The solver's current file of the run above shows it::

   M6,303.0480,112.3760,M6,305.4800,112.3760,4.655e-03   (VSS, u_stage4)
   M6,303.0480,112.7600,M6,306.2480,112.7600,3.425e-03   (VDD, u_stage4)

The grid now stands a VSS and VDD pair of M7 and of M9 straps over the
middle of every partition, and an M8 pair along every pair of partition
bars. The partitions stand at a pitch of 81.216 um, so the M7 pitch is an
eighth of it and the M9 pitch a quarter, and every partition sees the same
straps. The script derives the pitches and offsets from the placed
partitions and their pins, and stops (FLW-0613) when a partition is off the
common pitch. That stop was seen on the floorplan database with
``u_stage4`` moved 1 um east. The grid step logs::

   [INFO FLW-0612] Straps over partitions at 81.216 um: M7 pitch 10.152 offset 7.252, M8 pitch 10.800 offset 2.188, M9 pitch 20.304 offset 16.412

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M5, strips
     - 0.12 um at 5.4 um
     - unchanged
   * - M6, strips
     - 0.288 um at 5.4 um
     - unchanged
   * - M7
     - 0.544 um at 10.8 um, 0.224 um apart
     - 0.544 um at 10.152 um, 0.072 um apart, a pair over each partition's
       middle
   * - M8
     - 1.6 um at 21.6 um, 0.8 um apart
     - 1.6 um at 10.8 um, 1.0 um apart, a pair along each pair of bars
   * - M9 (supply pins)
     - 1.6 um at 21.6 um, 0.8 um apart
     - 1.6 um at 20.304 um, 1.0 um apart, a pair over each partition's
       middle
   * - Partition halo, north side
     - 1.08 um
     - 0.54 um

The M8 and M9 spacing of 1.0 um follows the deck's M8.S.8 and M9.S.8. The
old 0.8 um spacing left 12 and 24 markers of those rules in the windows of
the whole run, which sign-off does not judge because stock blocks break them
too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - Load
     - VDD
     - VSS
     - Worst node
   * - routed grid (whole run)
     - 273.8 mW
     - 7.59%
     - 2.20%
     - VDD rail (304.7, 229.2), ``u_stage5``
   * - routed grid
     - 420.7 mW
     - 7.595%
     - 3.40%
     - VDD rail (304.7, 229.2), ``u_stage5``
   * - north halo 0.54 um only
     - 420.7 mW
     - 3.64%
     - 3.40%
     - ``u_stage2``, ``u_stage5``
   * - trial straps (M7 0.224 um apart, M8 and M9 0.96 um wide) over the
       middles
     - 420.7 mW
     - 0.72%
     - 0.75%
     - partitions
   * - the same, M7 and M9 pairs half a pitch off the middles
     - 420.7 mW
     - 3.03%
     - 3.13%
     - partitions
   * - new grid
     - 420.7 mW
     - 0.60%
     - 0.62%
     - clock buffers of the north strip at (267.9, 229.8) and (267.8,
       229.5), partitions 0.50% and 0.57%

The new grid takes no more signal tracks than the old one. A track is
counted as taken where a minimum-width wire would come within the 0.072 um
wide-metal spacing of a strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M5, north strip
     - 937 of 10,890 tracks (8.6%)
     - unchanged
   * - M6, north strip
     - 40 of 284 tracks (14.1%)
     - unchanged
   * - M7, whole die
     - 1,133 of 8,168 tracks (13.9%)
     - 1,065 of 8,168 tracks (13.0%)
   * - M8, M9
     - 15.5% and 15.0% of the core covered
     - 29.1% and 15.3%, no signal routing on either

The top routes only 287 um of signal wire on M7. The added VDD stacks on the
north strip's first rail take M3 and M4 at 79 more points.

Not checked
-----------

The rebuilt grid was judged by ``grid``, ``power`` and ``ir``, which pass
apart from the pending row that the VDD fix leaves empty. The routed
database still carries the old signal wires under the new straps, and
``routing`` on it found 29 shorts and 171 markers of the router's checker.
They lie where the new VDD stacks on the north strip's first rail meet the
configuration bus on M3 to M5 near y = 229.2 um (``cfg_rdata``,
``cfg_wdata``), and where the moved M7 straps cross a few clock wires. The
top was not rebuilt through placement and routing, so routing, DRC, LVS and
timing with the new grid were not judged. The flow's grid step
(``do-2_4_floorplan_pdn``) on the floorplan database of the same commit gave
the same straps as the rebuilt routed database, without a warning.

Current density is not judged. The margin over the partitions rests on the
straps standing over their middles, where sign-off's solver takes their
current, and the partition's own drop (1.21% against the specification's
1.5% for a partition) comes on top.
