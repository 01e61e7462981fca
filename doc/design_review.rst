Design review
=============

The plan was reviewed against the customer's requirements before design
work. R1 to R15 are the findings of the plan's design review, each with the
case that failed and the fix now in the specification and the interface
document. R16 to R18 are later cases in the register port and the power
plan, and R19 to R23 the findings of the closure budget review, with the fix
adopted for each.

Bench runs are named by their ``+test=`` argument. Flow runs that have a
record are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 9 28 19

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. A clear under traffic leaves entries and loses writes.
     - A clear that only closed the ingress let an entry taken in one cycle
       earlier reach stage 6 after its row was cleared, and the walk and a
       lane update needed the one write port in the same cycle.
     - Serious
     - A clear closes the ingress, drops and counts every lane entry in
       flight in every stage, drains for 8 cycles and gives the walk the
       write port for 128 cycles.
     - ``+test=clear`` (clear at full rate, every row reads zero, no record
       from before the clear)
   * - R2. The register port crossing breaks when one domain is reset
       alone.
     - With toggle synchronizers, a core reset alone gave the front end a
       false acknowledge or replayed the last key write, and a front-end
       reset alone made the core act on reset-valued fields.
     - Serious
     - Four-phase level handshake, each reset state synchronized into the
       other domain, both sides idle when either is reset, an access held
       with ``reg_ack`` low while the core is in reset or clearing (the
       interface document, Resets, gives the exception).
     - ``+test=core_reset``, ``+test=reg_reset`` (reset mid-access and
       mid-traffic, access in the first cycle after the reset)
   * - R3. The SRAM hold time has no room on the one-cycle loop.
     - With the loop ending at the macro's write-data pins, the shortest FF
       path (about 39 ps) missed 50 ps of hold plus 8 ps of uncertainty,
       and padding on the loop cost 50 to 125 ps at SS on 512 pins.
     - Serious
     - The loop ends at a write-back register, which writes the macro in S5
       and is the forwarding source. The bank forwards the last two
       updates.
     - Placement of ``hht_stage`` at SS with at least 100 ps of loop slack
       (``runs/``), routed hold at FF in the partition's whole ``signoff run``
       (8 endpoints miss, the worst at the lane inputs, listed in
       ``signoff/pending``),
       ``+test=repeat``
   * - R4. The throughput figure was unmet or trivial, and one flow could
       race itself.
     - Four random lanes reach 3.31 of eight banks on average, so bank
       updates cannot reach 4 per cycle. One flow on two lanes always lost
       to itself.
     - Moderate
     - The figure counts descriptors taken in per cycle, with the stage-1
       grant rate and each stage's contention beside it. The ingress
       merges equal digests into the lowest lane.
     - ``+test=workload``, ``+test=repeat`` (one flow on all four pipes)
   * - R5. A plain XOR fold of the key merges real flows.
     - Keys that differ in bits j and j+40 gave one digest.
     - Moderate
     - The digest is the CRC-40 of x^40 + x^26 + x^23 + x^17 + x^3 + 1.
     - ``+test=digest``
   * - R6. Traffic ran under reset keys, and key writes were not atomic.
     - All stages reset to one key and took traffic at once. A 13-word key
       write let a stage hash with a half-written key.
     - Moderate
     - ``CTRL.ENABLE`` is low after reset and refused descriptors are
       counted. Key writes while enabled are ignored and flag
       ``KEY_REFUSED``. ``STATUS.CORE_RESET`` records a core reset.
     - ``+test=keys``
   * - R7. The 2-bit epoch stamp of the aging revision wraps.
     - A row untouched for four epochs read zero elapsed epochs and kept its
       full count. The aging count had no saturation point of its own.
     - Moderate
     - An aging walk on the priority requester restamps every row once per
       epoch. The minimum epoch period covers one walk. The aging count
       saturates at 2^22-1.
     - Aging revision: ``+test=aging_age`` (a row idle for more than four
       epochs), ``+test=aging_walk``, ``+test=aging_timer`` (shortest
       period), ``+test=aging_saturate`` (a count at 2^22-1 stays there)
   * - R8. Table reads could tear.
     - A 12-bit word address cannot map 6,144 two-word entries, and two bank
       reads of one entry could straddle an update.
     - Moderate
     - Indirect access through ``TABLE_ADDR``, with one 64-bit bank read
       into a holding register.
     - ``+test=table_race``
   * - R9. A table read during the clear after reset returned old data.
     - A read in the first register cycle after reset met the walk at row 8
       and returned the old entry or X.
     - Moderate
     - A table read waits until the walk ends.
     - ``+test=core_reset``, ``+test=clear``
   * - R10. 100 ps of skew breaks hold on the lane hops.
     - A hop has no logic (about 57 ps at FF) against 8 ps of uncertainty
       and about 25 ps of OCV on the non-common clock paths, so skew
       above about 24 ps fails on 1,820 bits that no partition timing
       sees.
     - Moderate
     - The top reaches the partition clock pins within 20 ps, and the lane
       ports of ``hht_stage`` carry at least 27 ps of hold inside each
       side.
     - ``make flat-timing`` (hold at FF on every lane hop) and ``make
       clock-tree``, run on the routed levels; the results and misses are in
       the README and ``signoff/pending``
   * - R11. The insertion split left no room for the derate.
     - 300 + 280 = 580 ps became 609 ps with the 5% derate, over 595 ps.
     - Moderate
     - 285 + 280 = 565 ps, 593 ps with the derate, read at SS.
     - ``make clock-tree`` on the flat routed design; the result and miss
       are in the README and ``signoff/pending``
   * - R12. The cell limits read as ceilings three times the estimate.
     - The limit allows 1.5 times a cell figure that is twice the estimate.
     - Moderate
     - No change. Synthesis settings alone move the count by half, so the
       ceiling catches only a gross error. The planned size is held by the
       cell count at each synthesis, the stage count rule and the outline at
       44%.
     - Cell count at each synthesis (``runs/``), floorplan check script
       (utilization)
   * - R13. The latency goal failed under load.
     - With a low threshold the FIFO held a record up to 16 cycles, so a
       loaded run read about 57 cycles.
     - Minor
     - Latency is measured for a lone descriptor on an idle table with the
       FIFO empty.
     - ``+test=latency``
   * - R14. The die height did not add up.
     - 216 + 2 × 24 = 264 um gave a ratio of 1.88.
     - Minor
     - North strip 20 um and south strip 12 um, so the die is about
       497 × 248 um.
     - Floorplan check script (outline and ratio)
   * - R15. M5 cannot carry lanes across the macro columns.
     - M5 runs north to south and the macros block M1 to M4.
     - Minor
     - Lanes cross on M6 and through the gaps on M2 and M4, with sparse M6
       power straps over the columns.
     - Congestion map of the first partition placement and global route
   * - R16. A reset of one domain corrupts an access that the other domain
       is sampling.
     - A front-end reset in mid-access cleared the crossing address and
       write data while the core was acting on them, so the core wrote a
       reset-valued address. A core reset did the same to the read data.
     - Serious
     - The crossing address, write-data and read-data registers have no
       reset and are held until the receiving side reports idle.
     - ``+test=reg_reset``, ``+test=core_reset``
   * - R17. An ``ENABLE`` write held over a core reset starts the table with
       identical keys.
     - An access pending across a core reset is performed after it, so an
       ``ENABLE`` write opened the ingress with every stage on the reset
       key, and every flow went to bank 0, row 0.
     - Moderate
     - An ``ENABLE`` write while ``STATUS.CORE_RESET`` is set is ignored and
       flags ``ENABLE_REFUSED``. Software clears ``CORE_RESET`` before it
       loads keys.
     - ``+test=core_reset``, ``+test=keys``
   * - R18. The top's IR-drop check has no stated load for the partitions.
     - The top saw ``hht_stage`` without power, so its share was checked
       without the six partitions' load (96 mW of SRAM alone).
     - Moderate
     - The top's check takes each partition at the power of the
       partition's own sign-off run, which includes its eight SRAMs. The
       lower estimate given to it at first (44.8 mW a partition) is removed
       (R21).
     - Static IR drop of the top in its whole ``signoff run``
   * - R19. Lane hops can see 70 to 90 ps of skew inside the clock windows.
     - A ``lane_out_`` register at 250 ps after its pin and the next
       partition's ``lane_in_`` register at 300 ps, with the trunk's 20 ps,
       made about 34 ps at FF against the 24 ps that a hop with no logic
       allows. An ingress register at 470 ps against stage 1's lane inputs at
       560 ps was worse.
     - Serious
     - A partition's lane registers lie within 10 ps of each other, and the
       ingress and export registers on the lane hops within 10 ps of stage 1's
       and stage 6's lane registers. The lane hold margin stays in the
       partition's own port budgets.
     - Flat hold at FF on every hop (``make flat-timing``), and the group
       spreads of ``make clock-tree``
   * - R20. The clock windows do not repair the top's port paths.
     - Port budgets count from the mean arrival at the port registers, so a
       register 90 ps before that mean loses 90 ps whatever the insertion.
       The first pass's ingress paths would still have been about 77 ps short
       at zero offset.
     - Serious
     - Each interface's port registers lie within 10 ps of their mean, with
       the clock gates inside the balanced subtree, and the rest of the
       shortfall is traced to its cause.
     - The top's setup at SS and its port skew (``clocks``) in its whole
       ``signoff run``, and the group spreads of ``make clock-tree``
   * - R21. Nothing showed that the top meets its 1.5% share at its real
       load.
     - With each partition at its own 69.3 mW the top carries about 420 mW,
       1.54 times the first pass's load, and its north strip dropped 7.59% on
       VDD.
     - Serious
     - The VDD path was traced to the north strip's first rail, which no M5
       strap reached (runs/top_ir_1.rst). The strips keep M5 and M6 straps as
       dense as the partition's, and the M7 to M9 straps stand over the
       partitions' middles. The partition load is taken from each partition's
       own run, and the lower override is removed.
     - Static IR drop of the top in its whole ``signoff run``, with its
       ``power_mw``
   * - R22. An area goal alone does not hold the outline.
     - A maximum on ``die_area_um2`` passed a reshaped or smaller outline, such
       as a partition of 72.576 x 209.52 um.
     - Serious
     - Goals on ``die_width_um``, ``die_height_um`` and ``die_area_um2``, each
       at the frozen value, for both levels.
     - Every whole ``signoff run``, and the aging revision's frozen outline
   * - R23. The plan stated two clock budgets.
     - The old 285 ps and 280 ps split stood beside the windows, and a trunk
       at 280 ps met one and failed the other.
     - Moderate
     - The split is removed, and the windows in the specification (Clock
       insertion and skew) are the budget, read with the late derate at
       both ends.
     - ``make clock-tree``

Weaknesses found since
----------------------

These were found by the bench, its mutants or by reading the RTL, and are
open unless a fix is named.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Weakness
     - Case
     - State
   * - Export FIFO held 17 records.
     - The record offered on ``exp_valid`` was not counted as room, so
       ``exp_ready`` held low let a seventeenth record in (``+test=overflow``).
     - Fixed in the export unit
   * - Lanes in flight across a one-cycle core reset are counted.
     - After a core reset exactly one cycle long, a lane that leaves stage 6
       just after the top's reset, above the old threshold, is counted in
       ``EXPORT_FLUSHED``. The stages take the reset two cycles after the
       top. The reference model does not cover it and the bench avoids it.
     - Settled in the interface document, Resets: hold a reset for at
       least three cycles, and a shorter pulse can count such a lane
   * - A ``CORE_RESET`` clear can straddle a core reset.
     - An access is performed again after a core reset that interrupts it,
       so a write of 1 to ``CORE_RESET`` clears the bit that the reset set.
       The interface document tells software to read ``STATUS`` first.
     - Accepted, documented
   * - Count saturation is not reached by the bench.
     - Saturation at 16,777,215 needs 2^24 updates of one flow. The sum's
       saturation arm is the one uncovered branch of the bench that the
       signoff command runs.
     - The preload run ``saturate`` (``make bench-preload``, part of
       ``make ci``) starts from a preloaded row and reaches and holds the
       limit, and fails on a patched count that wraps; the signoff
       command's bench and coverage do not include it
   * - The flat clock check reads a partition's clock pin after the
       partition's own ``clk`` net.
     - The flattened netlist has no timing point at a hierarchical pin, so
       ``make clock-tree`` reads each partition's pin at the cells that its
       ``clk`` net drives first. The net's wire from the pin to those cells
       (about 10 ps at SS: the top alone reads the pins at 230.1 to 241.5 ps
       on the release build, the flat check 239.9 to 251.3 ps) counts to the
       trunk's window, not to the partition's. Found by reasoning while
       tracing the partition's early sinks (runs/clock_trial_1.rst).
     - Open; the check is unchanged
   * - The clock balancing step spends the base bank loop's margin.
     - The routed balancing brings the SRAMs' clock pins to the same target
       as every other sink, which launches the SRAM read later against the
       write-back registers: the base partition's loop slack from the SRAM
       fell from 107.5 to 96.0 ps, under the specification's 100 ps
       (runs/release_3.rst). Found by the run.
     - Fixed by the balancing step's loop guard in the base revision
       (``STAGE_BALANCE_LOOP``): 100.9 ps in release builds 4 and 5
       (runs/release_5.rst)
   * - The flow's repairs after the tree step change the top's clock cells.
     - Global routing's repairs swapped the twelve LVT delay pads
       above the top's north strip to SLVT, and no other clock cell; the
       strip's registers were clocked about 45 ps earlier than the tree
       step built them, past what the balancing step's VT swaps take back,
       and the top's port register groups missed by up to 14 ps
       (runs/release_5.rst). Found by comparing the tree step's and the
       global route step's databases. The partition's tree is not held;
       its balancing step meets its windows.
     - Fixed at the top in commit 72efb20: the tree's buffers
       are kept from the repairs until global routing is done; in release
       build 6 the port groups are met in both revisions
       (runs/release_6.rst)
   * - The aging top's export registers come before their leaves' window.
     - In release build 6 the aging top's balancing step put every export
       leaf's mean inside its window (519.2 to 527.9 ps) yet read export
       registers from 515.5 ps, so stage 6 with export spans 12.1 ps against
       10 (runs/release_6.rst). Found by the run: the step judges a leaf
       by its mean, and leaves near the window's low end have sinks up to
       4.5 ps below their mean.
     - Open, in ``signoff/pending``; each hop leaf is now judged by its
       earliest and latest register (commit ff7c14e), not yet built
   * - The flow's last hold repair trusts an estimate that is optimistic
       on the lane inputs.
     - On two routed partitions the global routing estimate put the lane 3
       input registers' hold up to 11.5 and 15.4 ps above sign-off's
       extraction, and a partition built with a 5 ps hold margin missed
       hold at sign-off by 9.3 ps there (runs/hold_recovery_1.rst). Found by
       ``make hold-gap``.
     - Open: the margin stays at 15 ps for every path, and most hold
       buffers remain (``signoff/pending``)
   * - The top's own scan chains cannot end beside their pins.
     - The scan pins sit at the middle of the south edge, under the
       partition row, and the top's registers nearest them lie 250 to
       357 um away, so each chain's first and last hops are long
       (runs/hold_recovery_1.rst). Found by reading the stitched chains.
     - Open, in ``signoff/pending``
   * - Seven mutants survive.
     - Each changes nothing at the ports, by the reasoning in the run record
       of the bench and mutants.
     - Open
   * - The partition's tree step pads its leaves on an estimate that misses
       the routed arrival by branch.
     - On release build 8's base partition the placement estimate of each
       leaf's arrival lay from 9.4 ps before to 37.5 ps after the routed
       one at SS, the same within a branch and different between branches,
       so whole branches came out early or late. The balancing step cannot
       make a late all-SLVT branch earlier: the lane registers stayed 29.2
       ps apart (release build 6: 8.9 ps), and lane 3's input registers,
       clocked 41 ps after the port budgets' reference register at FF,
       missed hold by 21.1 ps while the tightest of them kept only 28 to
       37 ps of setup slack (runs/release_8.rst). Found by comparing the estimate and the
       routed arrival leaf by leaf.
     - Open: the hold ECO puts delay cells on those port paths; the
       spread stays
   * - The partition's hold ECO left lane input registers under its
       margin, and judged its repairs before its own reroute.
     - In release build 9 (eec18a4) the smallest HB cell needed 38.5 ps of
       setup slack (28.5 ps at SS and 10 ps of room), and 11 lane 3 input
       registers had 28.7 to 38.1 ps, so they kept +2.6 to +4.6 ps of hold
       in the ECO's view, against its 5 ps margin; the ECO also judges its
       new cells' wires, and the wires that its reroute moves, by estimate
       (runs/release_9.rst). A whole ``make signoff`` of eec18a4 signs the
       base partition off at −4.8 ps of hold on lane 3's input port paths.
       Found by the run.
     - Fixed in commit a87bc1f: BUFx2 cells ahead of the HB cells, a
       setup step-down, and a final round on sign-off's extraction of the
       finished partition. Release build 9's partitions resumed with it
       sign off with hold at +4.3 ps (base, from the hold ECO; −4.1 ps
       before the final round) and +4.6 ps (aging, from the final round).
       No whole build of a87bc1f has run
   * - The power recovery swaps the scan enable tree to RVT.
     - The power recovery times with ``scan_en`` held low, where the scan
       enable tree carries no timed path, so its cells go to RVT. With
       ``scan_en`` free, the path from the pin to
       ``g_bank[7].u_bank.u_address_gate.u_icg``'s SE pin then takes
       1,166.6 ps at SS against 1,068.2 ps required on release build 9's
       aging partition (runs/release_9.rst). Sign-off holds ``scan_en`` by
       case analysis in both modes and times no path from it. Found by an
       OpenSTA session on the database.
     - Open
   * - The ECO reroute's retry on a pin without access point never ran.
     - The router raises DRT-1231 with its code alone and names the pin
       in its output, and the database keeps escaped names, so
       ``hht_eco::reroute`` matched nothing and stopped (release build 8's
       base partition). Found by the run.
     - Open: since commit 7071f93 the retry runs, rerouting the pin's net
       and its neighbours', and the router stopped on the same pin again
       (``g_bank[4].u_bank.address_count[11]``'s SE, no new cell within
       3 um, LVT or RVT alike), so the base partition's hold ECO did not
       finish in release build 8
   * - The ECO reroute moved balanced clock wires.
     - It rerouted the nets of every cell within 2 um of a new cell, clock
       leaves included; release build 8's aging partition then signed off
       at −7.85 ps of hold where the ECO had left +2.0 ps
       (runs/release_8.rst). Found by the run.
     - Fixed in commit fdbc043: neighbouring clock nets keep their wires,
       and the ECO times on sign-off's extraction of its own input; the
       aging partition then signed off with hold at +0.9 ps (316e1b0)
   * - A detour chain left a weak driver a whole step of wire.
     - The first repeater stood 60 um along the path, and global routing's
       repair_design stopped with RSZ-3006 trying to buffer ahead of it
       (release build 8's base top). Found by the run.
     - Fixed in commit 1731394: a repeater beside the driver; the top's
       global routing passed on a copy
