hht, hop windows and a tighter trunk in the top's balancing step
================================================================

Attempt on the two hop groups of ``flat:clock-tree:groups`` (review rows
R19 and R20): the ingress registers on the stage 1 hop with stage 1's lane
registers, and stage 6's lane registers with the export registers, each
within 10 ps. Release build 5 left them at 12.7 and 13.5 ps, and t12 (its
base top rebuilt with the tree kept from the repairs, runs/release_5.rst)
at the same figures.

Cause, as read on t12
---------------------

The flat clock check of t12 (``make clock-tree``) gave the partitions'
clock pins 235.7 to 247.3 ps (11.7 ps apart, within the specification's 20),
so each partition's lane registers had their own mean: 512.1 (stage 2) to
523.8 ps (stage 3). The balancing step brought every leaf of the top to one
target, the mean of all six (519.3 ps after the trunk shift). Stage 1's lanes
(512.8 to 521.1 ps) lie below it and stage 6's (518.1 to 526.2 ps) above it,
so the ingress registers, up to 525.5 ps, spanned 12.7 ps with stage 1's,
and the export registers, from 513.7 ps, 13.5 ps with stage 6's.

The changes (commit 82a6160)
----------------------------

- **Hop windows** (``TOP_BALANCE_HOPS``). ``scripts/lane_mean.py --hops``
  reads stage 1's and stage 6's earliest and latest lane registers from the
  flat check before the step. ``flow/common/leaf_balance.tcl`` finds the
  top's registers in the fan-in of ``u_stage1/lane_in_*`` and the fan-out
  of ``u_stage6/lane_out_*``, and balances each leaf that clocks one of
  them into a window: from the partition's latest lane register less 10 ps
  to its earliest plus 10 ps, moved by the trunk step's shift of that
  partition's pin and narrowed by 1.5 ps at each end for the spread of a
  leaf's own sinks. The other leaves keep the common target.
- **Hop trim.** A leaf of a hop still outside its band after the rounds
  gets single VT steps on the cells above it, each timed and kept only where
  the leaves under that cell come nearer their bands in sum, tried once
  more with a step back on the heads of other leaves it carries past theirs.
  It kept no step in any trial below.
- **Trunk tightening** (``TOP_TRUNK_TIGHT = 4``). After the trunk shift,
  each partition's own branch and pad cells take VT steps toward the pins'
  mean (the latest pin sped up, the earliest slowed), kept where the spread
  falls by more than 0.3 ps and the mean stays within 1.5 ps of its target.
- **Setup margin of the top's ECO** (``TOP_BALANCE_SETUP_MARGIN = 5``, was
  2): see t16 below.

Trials
------

Each ran on a copy of t12's build folder, with the top's pre-balance
database restored (its ``6_eco.odb`` written back through the final
report), then ``make top-balance REVISION=base`` with the settings named,
then ``make clock-tree`` and ``make flat-timing``. Threads: 8 for t14, 2
for the others, beside a release build.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Partition pins (flat)
     - Ingress with stage 1 / stage 6 with export
     - Port groups off their means (desc, exp, scan)
     - Flat timing
   * - t12 (release_5.rst)
     - as commit 72efb20
     - 11.7 ps apart
     - 12.7 / 13.5 ps
     - 6.2, 2.8, 9.8 ps
     - PASS, 4 runs; ``func`` SS setup +4.2 ps, FF hold +1.2 ps
   * - t14
     - hop windows (no trim)
     - 11.7 ps
     - **8.7** / 10.8 ps
     - 3.6, 2.9, 10.1 ps
     - PASS, 4 runs
   * - t15
     - hop windows, trim
     - 11.7 ps
     - 8.7 / 10.8 ps (the trim kept no step)
     - 3.6, 2.9, 10.1 ps
     - not run
   * - t16
     - hop windows, trim, trunk tightening to 4 ps
     - **5.3 ps** (241.9 to 247.2)
     - **8.8 / 9.5 ps**
     - **5.0, 5.3, 6.4 ps**
     - FAIL: ``func`` at SS, setup -0.2 ps on one endpoint
   * - t16b
     - t16's balanced database, the ECO again with 5 ps of setup margin
     - 5.3 ps
     - 8.8 / 9.5 ps
     - 5.0, 5.3, 6.4 ps
     - **PASS, 4 runs**; ``func`` SS setup +7.2 ps, hold +13.4 ps; FF
       hold +1.2 ps
   * - t17
     - t16's settings with the trim's step back on other heads
     - as t16
     - as t16 (the trim kept no step)
     - as t16
     - not run

t16b's clock check passed whole: ``PASS: clock tree, insertion, skew,
windows and tight groups within limits over 33105 sinks``, insertion 535.8
ps, skew 30.7 ps, each partition's lane registers within 7.7 to 8.4 ps.

In t14 the export leaves that stayed late (up to 527.3 ps, entry 7's and
12's) hang from leaf buffers that are already SLVT below a clock gate that
the rounds had slowed for its early leaves; the trim found no single step
that brought that gate's leaves nearer their band in sum. Tightening the
trunk raised the common target (stage 2's and stage 5's pins came 10.9 and
5.7 ps later, the pins' mean moved 1.6 ps instead of 4.5), which put those
leaves inside the export window.

**The setup miss of t16.** ``u_reg_core.cfg_wdata[8]/SI`` from
``scan_in[26]``, a shift path timed in ``func`` mode, through the
``detour_48`` to ``detour_58`` hold chain: -0.2 ps flat, while the top's
ECO had read -4.6 ps before and +3.2 ps after its swap of ``detour_56`` to
SLVT in its own session. The port budgets count from the mean clock
arrival (``at_mean_arrival``); in the flat design that mean takes in the
partitions' registers, which the tighter trunk moved later, so the flat
check read the path 3.4 ps worse. With 5 ps kept, the ECO also swapped
``detour_57`` (+10.6 ps in its session) and one cell on
``u_ingress.count_q[0][0]/D`` (+10.1 ps).

Checks of the new code
----------------------

- ``make lane-mean-case`` reads stage 1's and stage 6's lanes from its
  six-group case and fails, as expected, on a report without stage 6's
  (``tests/cases/clock_tree_lanes_no_stage6.rpt``).
- The step's shared leaf mean was then moved into
  ``flow/common/clock_balance.tcl`` (``hht_clock::sink_mean``, used by
  ``hht_clock::leaves`` too). Run again on t17's inputs (t17c), the step's
  ``before``, trunk, hop, round, trim and ``after`` lines (``FLW-0801``,
  ``0802``, ``0809``, ``0815`` to ``0818``) were t17's, whose rounds were
  t16's.

Not done
--------

- No ``signoff run`` on t16b's top; the release build after commit 82a6160
  runs it.
- The aging top was not tried; the release build runs the same step there.
