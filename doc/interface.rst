Interface
=========

This page specifies what you see at the ports and registers of ``hht`` and
at the ports of its stage partition ``hht_stage``. It gives every rule that
verification needs. The plan, floorplan and clocking are in the
specification.

The table counts flows of four packet pipes. Each pipe presents one
descriptor per cycle. The ingress folds each 104-bit key into a 40-bit
digest, and each of the six stages keeps 1,024 entries of digest and count in
eight banks of 128 rows. Entries displaced from the last stage with a count
above a threshold leave on the export stream.

Top-level ports
---------------

Every port is synchronous to the clock named in the table. The resets are
asynchronous at the pin and are synchronized inside.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - register port clock, 4 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``desc_valid``
     - in
     - 4
     - ``clk``
     - west
     - one descriptor valid per pipe
   * - ``desc_key``
     - in
     - 416
     - ``clk``
     - west
     - pipe ``p`` key in bits ``104p+103`` to ``104p``
   * - ``exp_valid``
     - out
     - 1
     - ``clk``
     - east
     - export record valid
   * - ``exp_ready``
     - in
     - 1
     - ``clk``
     - east
     - collector takes the record
   * - ``exp_data``
     - out
     - 64
     - ``clk``
     - east
     - record ``{digest[39:0], count[23:0]}``
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 28
     - 
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 28
     - 
     - south
     - chain outputs, low in the RTL

Chains 0 to 23 are the stage chains, four per stage in stage order (stage
``s`` chain ``c`` is chain ``4(s-1)+c``). Chains 24 to 26 are the top's own
``clk`` chains and chain 27 is its ``reg_clk`` chain. The chains are stitched
after synthesis, so the RTL drives ``scan_out`` low and reads ``scan_in``
nowhere.

Digest
------

The digest of a key ``k[103:0]`` is the CRC-40 remainder of ``k(x)·x^40``
modulo ``x^40 + x^26 + x^23 + x^17 + x^3 + 1``, where ``k(x)`` has ``k[i]`` as
the coefficient of ``x^i``. There is no initial value, reflection or final
XOR. It equals a Galois register of 40 bits, cleared, into which the key is
shifted from bit 103 down to bit 0. Two keys that differ only in bits ``j``
and ``j+40`` always give different digests.

Within one cycle, valid pipes whose digests are equal are merged into the
lowest of those lanes, with a count equal to the number of merged pipes. The
other lanes of the group are invalid. A lane therefore enters stage 1 with a
count from 1 to 4, and no two valid lanes of a cycle carry one digest.

Stage index
-----------

A stage key is 410 bits. For index bit ``i`` (0 to 9) the selection row is
``key[40i+39:40i]`` and the offset bit is ``key[400+i]``. Index bit ``i`` is the
parity of ``digest & key[40i+39:40i]``, XORed with ``key[400+i]``. Index bits
9 to 7 are the bank and bits 6 to 0 the row. Every stage resets its key to
zero, which sends every digest to bank 0, row 0.

Update rules
------------

A row holds ``{digest[39:0], count[23:0]}``. A count of zero marks an empty
row. Counts saturate at 16,777,215. A winning lane with digest ``d`` and count
``c`` meets the stored row ``(D, C)``:

.. list-table::
   :header-rows: 1

   * - Case
     - Stage 1 (``stage_first`` high)
     - Later stages
   * - ``C > 0`` and ``D = d``
     - store ``(d, C+c)``, carry nothing
     - store ``(d, C+c)``, carry nothing
   * - ``C = 0``
     - store ``(d, c)``, carry nothing
     - store ``(d, c)``, carry nothing
   * - ``C > 0``, ``D ≠ d``, ``C ≥ c``
     - store ``(d, c)``, carry ``(D, C)``
     - keep ``(D, C)``, carry ``(d, c)``
   * - ``C > 0``, ``D ≠ d``, ``C < c``
     - store ``(d, c)``, carry ``(D, C)``
     - store ``(d, c)``, carry ``(D, C)``

Every update of a bank sees every earlier update of that bank, however close
together, so a flow that repeats on consecutive cycles adds up its counts.

Arbitration
-----------

Each bank serves one requester per cycle. The priority requester (a table
read or the clear walk) wins, then the lowest lane. A lane that loses passes
through the stage unchanged and leaves it in the same cycle as the carried
entries of its cycle, on the same lane. Its stage counts it in
``LANE_LOSSES``. A winning lane leaves the stage carrying the displaced entry,
or invalid when nothing is carried. Two lanes on one bank are resolved this
way whether or not they name the same row.

Export
------

Each valid lane of the descriptors presented in cycle ``t`` that leaves the
last stage with a count above ``THRESHOLD`` goes into a 16-entry FIFO at the
end of cycle ``t + 6·STAGES + 2``, lowest lane first, as long as there was
room at the start of that cycle. The record offered on ``exp_valid`` is one of
the 16, and a record that the collector takes at the end of that cycle makes
room only for later lanes. The others find the FIFO full, are dropped and are
counted in ``EXPORT_DROPPED``. The FIFO head is offered on ``exp_valid`` and
``exp_data``, which stay unchanged until ``exp_ready`` is high at a rising
edge. Lanes at or below the threshold leave the table without a record.

A descriptor presented in cycle ``t`` whose stage-1 update carries out an
entry that then leaves the last stage gives that record on ``exp_valid`` in
cycle ``t + 6·STAGES + 4`` (40 for six stages) when the FIFO is empty and
nothing contends. The table takes four descriptors every cycle and never
stalls.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master
drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It
holds all four until ``reg_ack`` is high, then lowers ``reg_req``, and raises
it again only after ``reg_ack`` is low. ``reg_ack`` rises when a write has been
performed or when ``reg_rdata`` holds the read data. ``reg_ack`` falls at
the first rising edge of ``reg_clk`` that samples ``reg_req`` low. An access
takes about ten ``reg_clk`` cycles. It is held, with ``reg_ack`` low, while
the core is in reset or clearing; Resets, row "``rst_n`` during an access",
gives the one exception.

Addresses are word addresses. An unmapped address reads zero and ignores
writes. Bits outside the named fields read zero and ignore writes. Counters
are 32 bits, wrap, and are cleared by a core reset only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x000``
     - ``ID``
     - R
     - ``0x48540001``
     - block identity
   * - ``0x001``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``CLEAR`` (write 1 to clear, reads 0)
   * - ``0x002``
     - ``STATUS``
     - R, W1C
     - 1
     - bit 0 ``CORE_RESET``, bit 1 ``KEY_REFUSED``, bit 2 ``ENABLE_REFUSED``
   * - ``0x003``
     - ``THRESHOLD``
     - RW
     - ``0xFFFFFF``
     - bits 23:0, export above this count
   * - ``0x004``
     - ``STAGES``
     - R
     - 6
     - stage count
   * - ``0x005``
     - ``EPOCH_PERIOD``
     - 
     - 0
     - reserved for the aging revision, reads zero in the base
   * - ``0x008``
     - ``TABLE_ADDR``
     - RW
     - 0
     - bits 6:0 row, 9:7 bank, 13:10 stage (1 to 6); a write fetches the entry
   * - ``0x009``
     - ``TABLE_LO``
     - R
     - 0
     - fetched entry bits 31:0
   * - ``0x00A``
     - ``TABLE_HI``
     - R
     - 0
     - fetched entry bits 63:32
   * - ``0x010``
     - ``DESC_TAKEN``
     - R
     - 0
     - descriptors taken in
   * - ``0x011``
     - ``DESC_REFUSED``
     - R
     - 0
     - valid descriptors refused while disabled or clearing
   * - ``0x012``
     - ``DESC_MERGED``
     - R
     - 0
     - lanes merged into a lower lane by equal digests
   * - ``0x013``
     - ``EXPORT_SENT``
     - R
     - 0
     - records taken by the collector
   * - ``0x014``
     - ``EXPORT_DROPPED``
     - R
     - 0
     - entries above the threshold that found the FIFO full
   * - ``0x015``
     - ``EXPORT_FLUSHED``
     - R
     - 0
     - lanes above ``THRESHOLD`` that leave the last stage during a clear,
       and records that a clear empties from the FIFO
   * - ``0x100 + 0x40(s-1) + w``
     - ``KEY`` word ``w`` of stage ``s``
     - RW
     - 0
     - ``w`` from 0 to 12, key bits ``32w+31:32w``
   * - ``0x100 + 0x40(s-1) + 0x10``
     - ``LANE_REQUESTS``
     - R
     - 0
     - valid lanes that reached stage ``s``'s arbiter
   * - ``0x100 + 0x40(s-1) + 0x11``
     - ``LANE_LOSSES``
     - R
     - 0
     - lanes that lost arbitration in stage ``s``
   * - ``0x100 + 0x40(s-1) + 0x12``
     - ``CLEAR_DROPS``
     - R
     - 0
     - lanes dropped at stage ``s``'s input by a clear

Bit 0 of ``CTRL`` opens the ingress. While it is low, or while the core
clears, valid descriptors are refused and counted in ``DESC_REFUSED``.

A table entry is read in two steps. A write of ``TABLE_ADDR`` makes one read
of that bank, which enters the bank pipeline as the priority requester and
returns the row as it stands after every earlier update of the bank. The
write is acknowledged once ``TABLE_LO`` and ``TABLE_HI`` hold the entry
``{digest, count}``, so the two halves always belong to one entry. A stage
number outside 1 to 6 reads zero.

Software starts the table this way:

1. Write 1 to ``STATUS.CORE_RESET``.
2. Write the 13 key words of every stage, each key distinct.
3. Write ``THRESHOLD``.
4. Write 1 to ``CTRL.ENABLE``.

Where accesses meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Key write while ``ENABLE`` is 1
     - Not performed. ``KEY_REFUSED`` is set and the write is acknowledged.
   * - Write of ``ENABLE`` = 1 while ``CORE_RESET`` is 1
     - ``ENABLE`` stays 0, ``ENABLE_REFUSED`` is set, and the write is
       acknowledged. A ``CLEAR`` bit in the same write still acts.
   * - Table read racing updates of its row
     - Returns one whole entry: the row after every update of that bank
       that reached the arbiter before the read, and after none of the
       later ones.
   * - Table read during a clear
     - Held until the clear ends, then reads zero.
   * - Two lanes on one bank in one cycle
     - The lower lane wins. The other passes through and is counted.
   * - Table read and lanes on one bank in one cycle
     - The read wins. The lanes pass through and are counted.
   * - One flow on two or more pipes in one cycle
     - Merged at the ingress into the lowest lane.
   * - One flow on consecutive cycles
     - Each update sees the one before.
   * - FIFO short of room for the lanes of a cycle
     - Lower lanes go in, the rest are dropped and counted.

Clear
-----

A write of 1 to ``CTRL.CLEAR`` starts a clear. The same clear runs after every
core reset. While it runs, the ingress refuses descriptors, each stage drops
and counts the valid lanes that reach its input (``CLEAR_DROPS``), the export
unit drops what leaves the last stage and counts the lanes above ``THRESHOLD``
in ``EXPORT_FLUSHED``, and the FIFO is emptied except for a record already
offered on ``exp_valid``, which waits for ``exp_ready`` as the stream
requires. Each stage first lets its own pipeline drain for eight cycles, then
writes zero to row ``r`` of all eight banks in cycle ``r`` of a 128-cycle
walk. The write of ``CLEAR`` is acknowledged when the walk has ended, and
every row then reads zero. ``ENABLE`` keeps its value, so an enabled table
takes descriptors again as soon as the clear ends.

Resets
------

Each reset is taken into its own domain by a two-flop synchronizer. A domain
is in reset from the third rising edge of its clock after its reset pin falls
until the third rising edge after it rises. The third rising edge after the
pin rises is the first that samples the domain's inputs. Clocks must run
during a reset. While a domain is in reset, no port of that domain accepts a
transfer.

Hold each reset low for at least three rising edges of its clock. The
stages take the core reset two cycles after the rest of the core, so a
shorter ``rst_n`` pulse can let a lane that was leaving the last stage reach
the export unit after its reset, where the clear that follows drops it and
counts it in ``EXPORT_FLUSHED``.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - Every core register, key, counter and the FIFO reset, ``CORE_RESET``
       is set, every lane in flight is lost, and the clear walk runs after
       the reset. ``desc_valid`` is ignored and not counted, ``exp_valid`` is
       low. The front end keeps working, and an access started meanwhile
       waits with ``reg_ack`` low.
   * - ``rst_n`` during an access
     - If the core has not performed the access when it enters reset, the
       access is performed once after the reset and the clear, against the
       reset state, and acknowledged once. A write of ``ENABLE`` = 1 is then
       refused (``CORE_RESET`` is set). An access that the core performed
       before it entered reset can still be acknowledged up to two
       ``reg_clk`` cycles after, and its effect is lost with the reset.
   * - ``reg_rst_n`` alone
     - The front end resets and ``reg_ack`` is low. The core, the table and
       the traffic carry on unchanged.
   * - ``reg_rst_n`` during an access
     - The access is performed whole, with its own address and data, or not
       at all, and is not acknowledged. The core never sees address or data
       change while it acts on them, because the crossing registers have no
       reset and change only while the handshake is idle.
   * - First cycle after either reset ends
     - An access is taken and completes normally. A descriptor sampled at
       the edge that ends the core reset is refused and counted, since
       ``ENABLE`` is 0.

A ``CORE_RESET`` write of 1 that a core reset interrupts is performed after
that reset, and so clears the bit that the reset set. Software that must
see every core reset should read ``STATUS`` before it writes the bit.

Partition ports
---------------

``hht_stage`` is one stage. Its ports are registered inside at the pins
unless the table says otherwise. ``rst_n`` is the top's synchronized core
reset, and the stage delays it by two more registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``stage_first``
     - in
     - 1
     - north
     - high in stage 1 only, static
   * - ``epoch``
     - in
     - 2
     - north
     - epoch for the aging revision, low and unread in the base
   * - ``lane_in_valid``
     - in
     - 4
     - west
     - lane valid
   * - ``lane_in_digest``
     - in
     - 160
     - west
     - lane ``l`` digest in bits ``40l+39:40l``
   * - ``lane_in_count``
     - in
     - 96
     - west
     - lane ``l`` count in bits ``24l+23:24l``
   * - ``lane_out_valid``
     - out
     - 4
     - east
     - lane valid, six cycles after input
   * - ``lane_out_digest``
     - out
     - 160
     - east
     - as ``lane_in_digest``
   * - ``lane_out_count``
     - out
     - 96
     - east
     - as ``lane_in_count``
   * - ``cfg_sel``
     - in
     - 1
     - north
     - this stage is addressed
   * - ``cfg_valid``
     - in
     - 1
     - north
     - one-cycle request
   * - ``cfg_write``
     - in
     - 1
     - north
     - register write
   * - ``cfg_table``
     - in
     - 1
     - north
     - table read in place of a register access
   * - ``cfg_addr``
     - in
     - 10
     - north
     - register in bits 4:0, or ``{bank, row}`` for a table read
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``cfg_clear``
     - in
     - 1
     - north
     - one-cycle pulse that starts a clear
   * - ``cfg_done``
     - out
     - 1
     - north
     - one-cycle answer of the addressed stage
   * - ``cfg_rdata``
     - out
     - 64
     - north
     - register value in bits 31:0, or the table entry, with ``cfg_done``
   * - ``cfg_busy``
     - out
     - 1
     - north
     - high in reset and until the clear walk ends
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - chain outputs, low in the RTL

The top sends a new ``cfg_valid`` only after the ``cfg_done`` of the one
before. A table read waits while ``cfg_busy`` is high. A stage in reset
ignores its ``cfg_`` and ``lane_in_`` inputs.

Aging revision
--------------

The aging revision has the ports, partition ports and register addresses of
the base revision, and everything above holds for it except what this
section changes. It ages the table, so that a flow that was heavy in the
past loses its count over time and a new heavy flow can displace it.

Entries and counts
~~~~~~~~~~~~~~~~~~

A row holds ``{digest[39:0], stamp[1:0], count[21:0]}``. The stamp is the
epoch in which the row was last written, and it never leaves its bank.
Lane counts, table reads (``TABLE_LO`` bits 23:0) and export records carry
the count with bits 23:22 zero. Counts saturate at 4,194,303 (2^22-1)
wherever the update rules add, so a sum above it stores 4,194,303.
``THRESHOLD`` keeps its 24 bits, and a threshold of 4,194,303 or more
exports nothing.

Every request that a bank serves, whether a lane update, a table read or a
step of the aging walk, first ages its row. With ``E`` the epoch that the
request sees and ``e = (E - stamp) mod 4`` the epochs elapsed, the count
becomes ``floor(count / 2^e)``, so it is halved once per elapsed epoch and
at most three times. The update rules then apply to the aged count as
written above, and the row is written back with stamp ``E``. A row that a
table read or a walk step only ages is written back with its digest, its
aged count and stamp ``E``. Aging a row twice in one epoch halves it once,
because the second request finds the stamp current.

A row whose aged count is zero is empty. It keeps its digest, and a table
read returns that digest with a count of zero. A lane count is never aged,
so an entry carried out in one epoch reaches the next stage with the same
count in the next epoch.

Epoch timer
~~~~~~~~~~~

A 2-bit epoch ``EPOCH`` in the top is advanced by a timer on ``clk``. The
timer runs whether the table is enabled or not.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x002``
     - ``STATUS``
     - R, W1C
     - 1
     - as above, and bit 3 ``PERIOD_REFUSED``
   * - ``0x005``
     - ``EPOCH_PERIOD``
     - RW
     - 0
     - bits 23:0 ``PERIOD``, the epoch period in units of 256 cycles of
       ``clk``; bits 25:24 ``EPOCH``, read only; bits 31:26 read zero

.. list-table::
   :header-rows: 1

   * - ``PERIOD`` written
     - Outcome
   * - 0
     - The timer stops and ``EPOCH`` holds. This is the reset state, so the
       table does not age until software writes a period.
   * - 1 to 7
     - Refused. ``PERIOD``, the timer and ``EPOCH`` are unchanged,
       ``PERIOD_REFUSED`` is set, and the write is acknowledged.
   * - 8 to 16,777,215
     - Taken, and the timer restarts. ``EPOCH`` advances every
       256 × ``PERIOD`` cycles, from 2,048 cycles (1.93 us) to
       4,294,967,040 cycles (about 4.05 s).

Bits 31:24 of a write are ignored. Let ``W`` be the first cycle in which
``PERIOD`` holds a value ``P`` of 8 or more after a write. ``EPOCH`` then
takes its next value, modulo 4, in cycles ``W + 256·P·n`` for n = 1, 2 and
so on, until the next write of ``PERIOD`` is performed. A write of the same
value restarts the count too. An advance that falls due in cycle ``W``
itself still happens. The timer has 32 bits, so it does not wrap before the
longest period ends. The cycle in which a write is performed lies between
the rise of ``reg_req`` and the rise of ``reg_ack`` and is not otherwise
visible, so you know the phase of the timer only to within that window.

Epoch in the stages
~~~~~~~~~~~~~~~~~~~

Each stage receives ``EPOCH`` on its ``epoch`` pins and registers it there.
If ``EPOCH`` takes a new value in cycle ``A``, every stage gives the new
epoch to the requests that it arbitrates (S2) from cycle ``A + 2`` on, and
the old one to those arbitrated before. A descriptor presented in cycle
``t`` reaches the arbiter of stage ``s`` in cycle ``t + 6s - 2``, so it
sees the new epoch in stage ``s`` when ``t ≥ A + 4 - 6s``.

Aging walk
~~~~~~~~~~

When its epoch changes in cycle ``A + 2`` and it is not clearing, a stage
walks its rows. In cycle ``A + 2 + 8r``, for ``r`` from 0 to 127, the
priority requester takes all eight banks and ages row ``r`` of each to the
new epoch. The walk takes 1,017 cycles from its first step to its last,
carries nothing out and exports nothing. Because the shortest period is
2,048 cycles, a walk always ends before the next advance, every row is
written with the current epoch once in every epoch, and a stamp never falls
four epochs behind. A row that no lane touches for ``n`` epochs therefore
holds ``floor(C / 2^n)`` of its count ``C`` once the n-th walk has passed
it, and in normal operation no request finds a row more than one epoch old.

At the shortest period, 128 of every 2,048 arbitration cycles of a stage
belong to the walk (6.25%). The table still takes four descriptors every
cycle, and only ``LANE_LOSSES`` grows.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Walk step and lanes at one stage's arbiter in one cycle
     - The walk wins in every bank. Every valid lane of that cycle passes
       through unchanged and is counted in ``LANE_LOSSES``.
   * - Walk step and a table read of the same stage in one cycle
     - The walk wins and the read is arbitrated in the next cycle. It
       returns the row aged to the epoch of its own arbitration cycle,
       which the walk step has not changed.
   * - Walk step and a lane update of one row in adjacent cycles
     - Each sees the one before it, in the order of arbitration. A lane
       arbitrated before ``A + 2`` adds under the old epoch, and the walk
       then halves the sum. A lane arbitrated after the step adds to the
       halved count.
   * - Epoch advance and updates of one row in adjacent cycles
     - Each update sees the one before it. The first request arbitrated
       from ``A + 2`` on halves the row once and stamps it with the new
       epoch, and the later ones find it current.
   * - Table read racing lane updates
     - As above, with the returned count aged to the epoch of the read's
       arbitration cycle.
   * - Clear during a walk
     - A clear stops the walk in the cycle in which the stage takes the
       clear, and every row reads zero afterwards.
   * - Epoch advance during a clear
     - No walk starts for it. Every row written after the clear carries the
       epoch current then, and the next walk comes with the next advance.
   * - ``EPOCH_PERIOD`` write during a clear
     - Held with ``reg_ack`` low until the clear ends, then performed.

Resets in mid-epoch
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - ``PERIOD``, ``EPOCH``, the timer and ``PERIOD_REFUSED`` reset to 0,
       so the timer stops. A walk stops, and the clear after the reset
       writes every row to zero. The table does not age until software
       writes ``PERIOD`` again.
   * - ``rst_n`` during an ``EPOCH_PERIOD`` write
     - As for any access (Resets, row "``rst_n`` during an access"). A
       write performed after the reset and the clear starts the timer.
   * - ``reg_rst_n`` alone
     - The timer, ``EPOCH``, ``PERIOD`` and any walk carry on unchanged.
   * - ``reg_rst_n`` during an ``EPOCH_PERIOD`` write
     - The write is performed whole or not at all and is not acknowledged.
       If it is performed, the timer restarts from it.

Partition port
~~~~~~~~~~~~~~

``epoch[1:0]`` of ``hht_stage`` carries ``EPOCH`` from the top's register in
every stage. It is registered at the pin, and the stage reads it only
through that register.
