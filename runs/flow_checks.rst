Flow checks on bad inputs
=========================

``make ci`` runs ``hht_stage`` through global placement and then holds the
database to its constraints, macros and supplies (``make flow-check``) and to
the floorplan (``scripts/check_floorplan.py``). Each check was run on a
deliberately bad input from ``tests/cases/`` with ``make flow-cases`` on the
global placement of commit 5720759, and each failed with its own message::

    case unmatched_constraint: ok, failed with: FAIL: constraint in flow_unmatched_constraint.sdc matches nothing or is malformed: [WARNING STA-0366] port 'lane_in_spare' not found.
    case unconstrained_ports: ok, failed with: FAIL: 5833 unconstrained endpoints
    case macro_off_track: ok, failed with: FAIL: macro g_bank\[0\].u_bank.u_ram.u_macro has 210 pins off the M4 tracks
    case sram_supply_open: ok, failed with: FAIL: supply VDD: PSM-0069
    case flipped_bank: ok, failed with:   FAIL  bank 5 R0 FIRM east of the middle
    5 passed, 0 failed

The run took 2 min 27 s with 8 threads. The same cases run in ``make ci``
at every landing. ``.ci/run`` on a clean clone of commit 33f6170, with an
empty home folder and its default of 8 threads, passed in 24 min 4 s, the
five cases included.

Not covered yet: the scan chains, which are not stitched, so the floorplan
check reports them as a note only.
