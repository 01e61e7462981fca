Release build 2
===============

A fresh clone of main at commit 50dc34f with an empty ``build/`` (a link to
an empty scratch folder), built with that commit's files alone: one ``make
signoff``, which ran every build and sign-off step and stopped before three
of its last steps (below), and those three steps by hand. Both revisions
were built side by side, the base with 8 flow threads and the aging
revision with 6, each signoff run with ``--record`` and 8 cores. The
checkout did not move during the build.
The flow files of 50dc34f are those of b20a245, the files of release build
1 (runs/release_1.rst); the commits between change only records, the
pending list and documents.

The release bars (``signoff run --release``) ran on each configuration as
soon as its ``--record`` run had ended, through the same make targets that
``make release`` calls (``make signoff-stage`` and ``make signoff-top`` with
``SIGNOFF_FLAGS=--release SIGNOFF_OUT_SUFFIX=.release``), with 4 cores each
so that they could run beside the rest of the build.

Timeline (UTC, 2026-12-21 to 22): ``make signoff`` started at 22:25; both
partitions were routed and signed off by 00:12; the base top's ``--record``
run started at 00:18 and the aging top's at 00:58. The base own checks
failed on their known misses (``clock-tree``, ``flat-timing``), and
``make signoff`` stopped there at about 01:55, as its recipe then did,
once the aging top's sign-off run in flight had ended: the base views and
the aging revision's own checks and views had not run. They ran next, by
hand, with the targets and thread counts that ``make signoff`` uses
(``make -j1 REVISION=base NUM_CORES=8 views``, ``make -j1 REVISION=aging
NUM_CORES=6 -k own-checks``, then ``views``), at the same commit, and
ended by 02:08. ``make signoff`` now runs the views past an own-check miss
and fails at its end instead (commit 51af5d2).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``--record`` run
     - ``--release`` run
   * - ``hht_stage``, base
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``hht``, base
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``hht_stage``, aging
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``hht``, aging
     - SIGNOFF PASS, 29 checks (``frozen`` among them)
     - SIGNOFF PASS, 30 checks (``frozen`` and ``record`` among them)

The ``--record`` runs left ``runs/signoff.csv`` unchanged: every figure
equals the row already recorded from release build 1.

Rebuild of both levels
----------------------

``make rebuild-compare REBUILD_BEFORE=`` release build 1's folder, base
revision (``scripts/compare_builds.py`` on both levels, with both sign-off
reports)::

  == hht_stage, base
  SAME netlist 1_2_yosys.v: 191840 lines
  SAME netlist 6_final.v: 154765 lines
  SAME layout components: 87472 entries
  SAME layout nets: 35142 entries
  SAME layout specialnets: 2 entries
  SAME layout pins: 649 entries
  SAME sign-off figures: 110 entries
  PASS: the builds are the same
  == hht, base
  SAME netlist 1_2_yosys.v: 69739 lines
  SAME netlist 6_final.v: 64338 lines
  SAME layout components: 94721 entries
  SAME layout nets: 16062 entries
  SAME layout specialnets: 2 entries
  SAME layout pins: 628 entries
  SAME sign-off figures: 119 entries
  PASS: the builds are the same

The same for the aging revision (``REVISION=aging``): both final netlists
(171,933 and 66,839 lines), both layouts and the partition's 115 sign-off
figures are the same; the top's 124 figures differ in one, the verdict,
since release build 1's ``--record`` run of the aging top failed on two
stale pending rows (runs/release_1.rst). The synthesized netlists differ
in 39 and 36 lines, each a ``src`` attribute naming the aging sources'
path, which runs through the scratch folder that ``build/`` links to
(``hht-rel-build`` against ``hht-rel2-build``); the comparison fails on
them, as it should on any difference.

So release build 1, whose steps ran partly at three commits with equal
flow files, equals this uninterrupted build, and the base partition has now
been built three times to the same netlist, layout and sign-off figures
(the clean build before the aging work, release builds 1 and 2).

Own checks
----------

``make own-checks`` of each revision gave the same reports as release build
1 (``diff`` of ``build/checks/REVISION/clock/clock_tree.rpt`` and
``flat/flat_timing.rpt``): scan shift SCAN PASS on both levels, four-state
XPROP PASS, layout PASS at both levels; flat timing misses ``func`` at SS
(base −27.7 ps, aging −9.6 ps) and the flat clock check misses the windows
and groups listed in ``signoff/pending``.

The aging revision's two flat timing misses, read by a probe on release
build 1: ``desc_valid[3]`` to ``u_ingress.desc_refused[0]`` (−9.6 ps) and
``scan_in[26]`` to the scan input of ``u_export.export_sent_count[28]``
through 11 detour repeaters (−9.3 ps), both port paths timed against the
flattened design's reference register.

Views
-----

``make views`` wrote 24 files with a manifest (``MANIFEST.txt``) for each
revision.
