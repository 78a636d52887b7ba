Pershore-FPC interface
======================

Pershore-FPC compresses blocks of 16 x 16 x 16 FP32 values with a bound on the absolute error of every value. Blocks arrive on a 128-bit AXI4-Stream input, leave as bit-packed packets on a 128-bit AXI4-Stream output, and software sets up each job through a request and acknowledge register port. This note gives what is seen at the ports and registers of releases 1.1.1 and 1.2.1, the two that the chip takes, and the stream format, in enough detail to build a decoder and to verify the block against the reference model in ``model/``.

The block has ``LANES`` lanes (2 in this design). Each lane runs one job at a time.

Ports
-----

All stream and core signals are synchronous to ``clk``. The register port is synchronous to ``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 200 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat taken when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - four FP32 values, value 0 (first in raster order) in bits 31:0
   * - ``s_axis_tdest``
     - in
     - 2
     - ``clk``
     - lane of the beat
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - not used; the block finds block ends by counting values
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - packet data, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tdest``
     - out
     - 2
     - ``clk``
     - lane of the packet, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a packet, zero while ``m_axis_tvalid`` is low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data while ``reg_ack`` answers a read, zero otherwise
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: enables every clock gate, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``reg_clk``
     - scan chain inputs, chain 15 in the ``reg_clk`` domain
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``reg_clk``
     - scan chain outputs

Every port is driven by a flop or captured in a flop next to its pin, except the clocks, resets, ``test_mode`` and ``scan_en``.

Normal operation
----------------

Software runs a job on a lane as follows.

1. Read ``CTRL`` of the lane until ``ACTIVE`` is 0.
2. Write the bound exponent k to ``BOUND`` and the number of blocks to ``BLOCKS``.
3. Write 1 to ``CTRL.START``. The lane samples ``BOUND`` and ``BLOCKS`` and becomes active.
4. Read ``CTRL`` until ``ACTIVE`` is 1, then start the DMA for the lane.
5. The lane's output packets, one a block, appear on the output with ``m_axis_tdest`` set to the lane.
6. ``ACTIVE`` returns to 0 when the last beat of the job's last packet has been taken and the lane's histogram has been cleared, at most 32 ``clk`` cycles after that beat.
7. Read the lane's ``OUTLIERS`` for the number of the job's values that were sent verbatim.

A job is 1 to 65,535 blocks of one lane under one bound. The bound is 2^k with k a signed 8-bit value from -128 to 127.

Input stream
~~~~~~~~~~~~

A beat carries four values of one lane in raster order (x fastest, then y, then z); value j of the beat is in ``s_axis_tdata[32*j+31:32*j]``. A block is 1,024 beats. ``s_axis_tready`` comes from a flop.

A beat is taken in a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high. It is dropped, and ``DROP_COUNT`` incremented, when ``s_axis_tdest`` names no lane (2 or 3), when the lane has no active job, or when the lane's job has already taken all of its ``BLOCKS`` x 1,024 beats. A dropped beat is still taken, so a beat for an idle lane never holds the input.

The beats wait in one pool of 22 beats that the lanes share. A lane counts as full when the pool is full, or when it holds 3 beats while no other lane's job is being fed, so that a job started on another lane finds the pool nearly empty. When the beat at the head of the input cannot enter the pool, ``s_axis_tready`` falls for every lane until it can. The source must therefore interleave the active lanes in runs of at most eight beats. A source that keeps to this rule sees each lane take one value a cycle, except for the chunk-end stall given under Throughput, and a lane loses no cycle at the other lane's chunk end. A new job can lose up to five cycles once at its start, when the source gives it one beat and then a whole run of the other lane.

Every release before 1.1.1 and 1.2.1 has a FIFO of twelve beats in each lane instead of the pool. There a lane that the source keeps at the pace of the other lane holds only what the last run brought, and loses up to 42 cycles at each chunk end of the other lane.

Output stream
~~~~~~~~~~~~~

Each block leaves as one packet on the lane's TDEST, with ``m_axis_tlast`` on its last beat. Packets of one lane leave in block order. Beats of different lanes can interleave in any order, and the output serves the lanes round robin among those with a beat waiting. ``m_axis_tvalid``, once high, stays high with the beat unchanged until ``m_axis_tready`` takes it. The output may be held for any number of cycles. No data is lost: the lanes stop taking values until the output drains.

Throughput
~~~~~~~~~~

Each lane takes one value a cycle. At the end of every chunk (eight blocks, 32,768 values) the lane stops for at most 47 cycles while its histogram is copied to the code builder and cleared. The lane's ``STALL`` register holds the longest such stop of the current job, counted from the cycle after the chunk's last value was taken from the lane's input beats to the cycle before the first value of the next chunk can be taken, whether or not that value is there. Cycles in which the lane waits for the output are not counted. The clear after a job's last chunk has no next chunk and is not counted. With two lanes this gives 2 x 32,768 / (32,768 + 47) = 1.997 values a cycle, 1.598 Gvalues/s at 800 MHz.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed read 0 and ignore writes. An address not listed reads 0 and ignores writes, and every access is acknowledged. The core registers (0x0010 and up) live in the ``clk`` domain and are reached through a crossing, so their accesses take a few more ``reg_clk`` cycles than the local ones. The latencies are given under Register port protocol.

Releases 1.1.1 and 1.2.1 mend the port handshakes at reset and the count of a dropped beat that waits behind a blocked one, and read the same ``ID`` as releases 1.1 and 1.2. In releases 1.2 and earlier ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` can still complete a handshake in the first cycle of their domain's internal reset, a register reset of two ``reg_clk`` cycles can hand the next access the acknowledge of the abandoned one, and a dropped beat that waits behind a blocked lane beat is counted only once the input moves again.

Release 1.2 adds the clear of ``DROP_COUNT`` by a write. Release 1.1 differs in these points:

- ``ID`` gives release 1 in bits 7:4, so a 1.1 block reads 0x5046_0112.
- A write to ``DROP_COUNT`` is acknowledged and ignored, as for any read-only register. Only the core reset clears the count.

Release 1.1 added the outlier count, and release 1.0 differs from it in these points:

- ``ID`` has no release field. Its bits 7:4 read 0, so a 1.0 block reads 0x5046_0102.
- There are no ``OUTLIERS`` registers. Their addresses read 0 like any address not listed, and the core reset has no count to clear.

Software must check the release in ``ID`` before it reads ``OUTLIERS`` or clears ``DROP_COUNT``, because a 1.0 block's 0 at those addresses looks like a count of zero and a block before 1.2 ignores the clear.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - R
     - 31:0
     - 0x5046_0122
     - identification; bits 7:4 give the release (2), a field added in 1.1, and bits 3:0 give ``LANES``
   * - 0x0004
     - ``STATUS``
     - R
     - 0 ``CORE_RESET``
     - 1
     - the core is in reset as seen by the register block
   * - 0x0010
     - ``DROP_COUNT``
     - R/W
     - 31:0
     - 0
     - input beats dropped since the core reset or the last write, saturating at 2^32 - 1; any write clears it (added in 1.2)
   * - 0x0100 + 0x20 L
     - ``CTRL``
     - R/W
     - 0 ``START`` (W), 0 ``ACTIVE`` (R)
     - 0
     - writing 1 to bit 0 starts a job on lane L; reading bit 0 gives whether a job is active
   * - 0x0104 + 0x20 L
     - ``BOUND``
     - R/W
     - 7:0
     - 0
     - bound exponent k of the next job, two's complement
   * - 0x0108 + 0x20 L
     - ``BLOCKS``
     - R/W
     - 15:0
     - 0
     - block count of the next job
   * - 0x010C + 0x20 L
     - ``STALL``
     - R
     - 7:0
     - 0
     - longest chunk-end stall of the current or last job in cycles, saturating at 255; cleared by ``START``
   * - 0x0110 + 0x20 L
     - ``OUTLIERS``
     - R
     - 27:0
     - 0
     - number of outliers in the current or last job (added in 1.1)

Outlier count
~~~~~~~~~~~~~

``OUTLIERS`` counts the outliers of the lane's job, the values with symbol 63 under Quantization, each of which leaves as the escape codeword followed by its 32 FP32 bits. A job holds at most 65,535 x 4,096 = 268,431,360 values, fewer than 2^28, so the count neither wraps nor saturates.

The count is cleared by an accepted ``START`` and by the core reset. A ``START`` that is ignored (see Where requests meet) leaves the count of the last job, and a register reset alone leaves it unchanged. The count is final once ``CTRL.ACTIVE`` reads 0, because every value of a job is counted before its last packet leaves. Read while the job runs, the count never decreases and never exceeds the job's final count.

Dropped beat count
~~~~~~~~~~~~~~~~~~

``DROP_COUNT`` counts every input beat that is dropped as given under Input stream. A dropped beat reaches the count at most four ``clk`` cycles after the cycle that takes it.

Any write to ``DROP_COUNT`` clears the count, whatever the data. Like every core write, the clear takes effect in the core before the write's ``reg_ack`` rises, and it acts in one ``clk`` cycle. A beat that reaches the count in that same cycle is not counted, so after a clear the count holds the beats that reach it in later cycles. Reads never clear the count, and writes to other addresses leave it as it is.

Software that wants the drops of an interval reads ``DROP_COUNT`` and then writes it. Beats dropped between the read's core access and the clear are in neither value and are lost. Software that must account for every dropped beat reads without writing and takes the difference of successive reads, which holds until the count saturates.

The core reset also clears the count. A register reset alone leaves it unchanged.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

Accesses are four-phase handshakes on ``reg_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` falls. The master keeps the request and its fields stable until ``reg_ack`` rises, then lowers ``reg_req``. The block lowers ``reg_ack`` one or more cycles later, and the next request can be raised once ``reg_ack`` is low. A write takes effect in the core before its ``reg_ack`` rises.

Counted in ``reg_clk`` edges after the edge that first sees ``reg_req`` high, ``reg_ack`` rises at the second edge for a local register and at the fifth for a core register, and at the seventh at most for a core register when a synchronizer captures late. An access raised in the first eight ``reg_clk`` cycles after ``reg_rst_n`` rises, or held through a register reset, waits for the register block's reset to end: counted from the first ``reg_clk`` edge after the rise, ``reg_ack`` rises at the tenth edge at most for a local register and at the fifteenth for a core register, and at the ninth and twelfth when no synchronizer captures late. An access to a core register that meets a core reset is answered by the register block, at the third to fifth edge and at the seventh at most.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``BOUND`` or ``BLOCKS`` written while the lane's job runs
     - The register takes the value. The running job keeps the values sampled at its start.
   * - ``START`` while the lane is active, or in the cycle its job ends
     - Ignored. The job runs on unchanged, and its code tables are not reloaded.
   * - ``START`` with ``BLOCKS`` = 0
     - Ignored; the lane stays idle.
   * - Beat for TDEST 2 or 3, for an idle lane, or beyond the job's block count
     - Taken and dropped; ``DROP_COUNT`` counts it.
   * - Job start while the code builder works for another lane
     - No interaction. The new job's lane loads the fixed code into both of its tables and the builder's work goes on.
   * - Two lanes ending chunks in the same cycle
     - The builder serves both; the order is free and both codes are ready long before they are used.
   * - Output beats of two lanes waiting
     - Round robin; the order between lanes is free, within a lane it is block order.
   * - Output held across a chunk end
     - The lane stops taking values; a finished code waits in the builder until its table is free.
   * - Register access while the core is in reset
     - Answered by the register block: core registers read 0 and writes to them are discarded. ``STATUS.CORE_RESET`` reads 1.
   * - ``OUTLIERS`` read whose core access falls in the cycle that counts an outlier
     - Returns the count before that outlier. The read data and the count are loaded at the same ``clk`` edge.
   * - ``DROP_COUNT`` write in the cycle that a dropped beat reaches the count
     - The count is cleared and that beat is not counted. The count then holds the beats of later cycles only.
   * - ``DROP_COUNT`` read followed by a ``DROP_COUNT`` write
     - The beats dropped between the read's core access and the clear are lost.
   * - ``DROP_COUNT`` write while the core is in reset
     - Answered by the register block and discarded, as for every core register. The reset has already cleared the count.
   * - Core reset while a core access is in flight
     - The access completes. A read returns 0 or the register's value from before the reset, and a write may or may not have taken effect before the reset, which then clears it.
   * - Register reset while an access is in flight
     - The access is abandoned. A write may or may not take effect in the core, but the core only ever sees the written value or the old one. A request still high when the reset ends is then served as a new access.
   * - Register reset while a ``DROP_COUNT`` write is in flight
     - ``DROP_COUNT`` is left either cleared or unchanged, and no other register changes.
   * - Access in the first ``reg_clk`` cycle after either reset ends
     - Served normally. After a core reset the register block answers core registers itself until ``STATUS.CORE_RESET`` falls, which is 34 to 36 core cycles plus one to three ``reg_clk`` cycles after ``rst_n`` rises.
   * - ``DROP_COUNT`` write in the first ``reg_clk`` cycle after a core reset ends
     - Answered by the register block and discarded, as is every core write until ``STATUS.CORE_RESET`` falls. Beats dropped after the core's internal reset are all counted.
   * - ``DROP_COUNT`` write in the first ``reg_clk`` cycle after a register reset ends
     - Served, and the count is cleared.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pins and are synchronized in their own domains. Each domain can be reset alone while the other runs.

A core reset (``rst_n`` low) ends every job, empties the input beats, drops any packet in flight on the output, and clears ``DROP_COUNT``, ``BOUND``, ``BLOCKS``, ``STALL`` and ``OUTLIERS`` (the last since release 1.1). The core holds its internal reset for at least 32 ``clk`` cycles after ``rst_n`` rises, so that the register block always sees it and any request raised before the reset has been withdrawn. While the core is in reset ``s_axis_tready`` and ``m_axis_tvalid`` are low, from the third ``clk`` edge after ``rst_n`` falls, and ``s_axis_tready`` rises again 35 to 37 cycles after ``rst_n`` rises. A beat taken before then is lost to the reset, even if ``rst_n`` has already risen again, and is not counted. Each lane clears its histogram after the reset ends and before its next job.

A register reset (``reg_rst_n`` low) holds ``reg_ack`` low and abandons any access. ``reg_ack`` of an access already in flight can still rise until the second ``reg_clk`` edge after ``reg_rst_n`` falls, and is low from the third edge on. The register block holds its internal reset for at least four ``reg_clk`` cycles after ``reg_rst_n`` rises, and starts no new crossing until the core's acknowledge of the last one has fallen. Jobs in the core go on unaffected.

Compression
-----------

Conversion
~~~~~~~~~~

Each FP32 value v becomes a 32-bit two's-complement fixed-point value X with an LSB of 2^k / 16, X = round(v x 2^(4-k)), rounding to nearest with ties to even. With sign s, biased exponent e and fraction f of the FP32 value:

- e = 255 (NaN or infinity): the value is special.
- Otherwise m = f + 2^23 and E = e for e > 0, and m = f and E = 1 for e = 0 (denormals and zeros). With d = E - 146 - k, the magnitude is m x 2^d for d >= 0, and m / 2^(-d) rounded to nearest even for d < 0.
- A magnitude above 2^31 - 1 is out of range, so the fixed-point range is symmetric and -2^31 is out of range too. An out-of-range value is special.
- X is the magnitude with the sign s applied (both zeros give 0).

Magnitudes above 2^30 arise only for d >= 7 and are therefore multiples of 128.

Prediction
~~~~~~~~~~

Within a block, value (x, y, z) is predicted from the reconstructions R of its seven neighbours that come earlier in raster order, with R taken as 0 outside the block:

    pred = R(x-1,y,z) + R(x,y-1,z) + R(x,y,z-1) - R(x-1,y-1,z) - R(x-1,y,z-1) - R(x,y-1,z-1) + R(x-1,y-1,z-1)

The sum is exact; no intermediate wraps.

Quantization
~~~~~~~~~~~~

The residual r = X - pred is quantized to q = sign(r) x floor((|r| + 8) / 16), which rounds r / 16 to the nearest integer with ties away from zero.

- If the value is special, or |q| > 31, the value is an outlier. Its symbol is 63 (escape). Its reconstruction is X for an out-of-bound value in range, and 0 for a special value.
- Otherwise the symbol is q + 31 (0 to 62), and the reconstruction is R = pred + 16 q, so that |X - R| <= 8.

Every reconstruction lies within +-(2^31 - 1): an in-range value has |X| <= 2^31 - 128 when |X| > 2^30, and R differs from X by at most 8.

A decoder gets back R x 2^(k-4) for a coded value and the FP32 value itself for an outlier. The error of a coded value is at most half a bound plus half an LSB, so within the bound 2^k. For k of 101 and above a value near the largest FP32 magnitude is coded, and R x 2^(k-4) can exceed that magnitude by up to 8 LSB. A decoder that writes FP32 rounds to nearest and saturates at the largest FP32 magnitude, which keeps every value within the bound.

Chunks and codes
~~~~~~~~~~~~~~~~

A chunk is eight consecutive blocks of a job; the last chunk of a job holds what is left (1 to 8 blocks). Chunk c is encoded with code C(c - 2), the code built from the symbol counts of chunk c - 2. Chunks 0 and 1 use the fixed code, in which every symbol has length 6 and codeword equal to its symbol number.

The code of a chunk is built from its 64 symbol counts n(s) as follows.

1. Each weight is w(s) = n(s) + 1, so every symbol gets a codeword.
2. The symbols are sorted by weight, lowest first, and by symbol number among equal weights.
3. A Huffman tree is built from two queues: the sorted leaves, and the internal nodes in the order they are made. Each of the 63 steps takes the lighter of the two queue heads twice and appends a node with the sum of their weights to the internal queue. When the heads weigh the same, the leaf is taken, and when one queue is empty the other's head is taken. Let count(l) be the number of leaves at depth l.
4. Lengths above 15 are removed. For each depth l from the deepest down to 16, while count(l) > 0: find the deepest j <= l - 2 with count(j) > 0, then subtract 2 from count(l), add 1 to count(l - 1), add 2 to count(j + 1) and subtract 1 from count(j).
5. Lengths are handed out in the sorted order of step 2: the first count(15) symbols get length 15, the next count(14) length 14, and so on down to length 1.
6. Codewords are canonical: shorter lengths first, and in symbol order within one length. With count(0) = 0, the first codeword of length l is code(l) = (code(l - 1) + count(l - 1)) x 2, starting from code(0) = 0, and the symbols of length l take code(l), code(l) + 1, and so on in symbol order.

Packet format
~~~~~~~~~~~~~

A packet is a bit stream cut into 128-bit beats. Bit i of the stream is bit (i mod 128) of beat i / 128, so the stream fills each beat from bit 0 upwards. Every field is written from its least significant bit up, except Huffman codewords, which are written from their most significant bit so that a decoder can read them bit by bit.

1. The first packet of each chunk begins with the code lengths of the code that the chunk is encoded with: 64 fields of 4 bits, symbol 0 first. They fill the first two beats exactly. Other packets have no header.
2. The block's 4,096 values follow in raster order, each as its symbol's codeword. An escape codeword is followed by the outlier's 32 FP32 bits.
3. The packet is padded with zeros to the end of its last beat, which carries ``m_axis_tlast``.

A decoder therefore needs k, the block count and the packet order of each lane, which software knows, and no code builder of its own.

Test and scan
-------------

In functional operation ``scan_en`` and ``test_mode`` are 0. The block has 16 scan chains of ASAP7 scan flops, chains 0 to 14 in the ``clk`` domain and chain 15 in the ``reg_clk`` domain. ``test_mode`` enables every clock gate. The stretched internal resets come from scan flops, so scan patterns control them without a bypass. Synchronizer flops are not in any chain. Scan shift runs both clocks at 100 MHz.
