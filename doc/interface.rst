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

Each valid lane that leaves the last stage with a count above ``THRESHOLD``
goes into a 16-entry FIFO, lowest lane first, as long as there is room at the
start of the cycle. The others find the FIFO full, are dropped and are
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
performed or when ``reg_rdata`` holds the read data, and falls in the
``reg_clk`` cycle after ``reg_req`` is seen low. An access takes about ten
``reg_clk`` cycles. It is held, with ``reg_ack`` low, while the core is in
reset or clearing.

Addresses are word addresses. An unmapped address reads zero and ignores
writes. Counters are 32 bits, wrap, and are cleared by a core reset only.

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
     - entries and records dropped by a clear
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

A write of 1 to ``CTRL.CLEAR`` starts a clear. The same clear runs after
every core reset. While it runs, the ingress refuses descriptors, each stage
drops and counts the valid lanes that reach its input (``CLEAR_DROPS``), the
export unit drops what leaves the last stage (``EXPORT_FLUSHED``) and the FIFO
is emptied except for a record already offered on ``exp_valid``, which waits
for ``exp_ready`` as the stream requires. Each stage first lets its own
pipeline drain for eight cycles, then writes zero to row ``r`` of all eight
banks in cycle ``r`` of a 128-cycle walk. The write of ``CLEAR`` is
acknowledged when the walk has ended, and every row then reads zero.
``ENABLE`` keeps its value, so an enabled table takes descriptors again as soon
as the clear ends.

Resets
------

Each reset is taken into its own domain by a two-flop synchronizer. A domain
is in reset from the third rising edge of its clock after its reset pin
falls until the third rising edge after it rises. Clocks must run during a
reset. While a domain is in reset, no port of that domain accepts a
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
     - If ``reg_ack`` has not risen, the access is performed once after the
       reset and the clear, against the reset state, and acknowledged once.
       A write of ``ENABLE`` = 1 is then refused (``CORE_RESET`` is set).
   * - ``reg_rst_n`` alone
     - The front end resets and ``reg_ack`` is low. The core, the table and
       the traffic carry on unchanged.
   * - ``reg_rst_n`` during an access
     - The access is performed whole, with its own address and data, or not
       at all, and is not acknowledged. The core never sees address or data
       change while it acts on them, because the crossing registers have no
       reset and change only while the handshake is idle.
   * - First cycle after either reset ends
     - An access is taken and completes normally. A descriptor in the first
       core cycle after ``rst_n`` ends is refused and counted, since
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
