====================================
Eggplant-FPD interface specification
====================================

Eggplant-FPD takes each frame's edge list twice on one valid/ready port and returns one 128-bit candidate record per L that it finds, on a second valid/ready port.
A register port on its own clock sets the configuration and reads the status and the segments of the last frame.
This document gives everything that can be seen at the ports of the top level and of the two partitions, and the outcome wherever two requests meet on one address or resource.
The algorithms behind the records are given in the Eggplant-FPD plan.

In the tables, a bit range such as [11:0] counts from the least significant bit.
Unused bits of a record are 0.


Top-level ports
===============

.. list-table:: Ports of ``eggplant_fpd``
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. It asserts asynchronously and is synchronized in the top.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 200 MHz, asynchronous to ``clk``. It can stop and restart while no access is pending.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low. It asserts asynchronously and is synchronized in the top.
   * - ``edge_valid``
     - in
     - 1
     - ``clk``
     - An edge record is offered.
   * - ``edge_ready``
     - out
     - 1
     - ``clk``
     - The design takes the offered record.
   * - ``edge_data``
     - in
     - 40
     - ``clk``
     - Edge record (see `Edge records`_).
   * - ``edge_pass``
     - in
     - 1
     - ``clk``
     - 0 for pass one, 1 for pass two.
   * - ``edge_first``
     - in
     - 1
     - ``clk``
     - First record of a pass.
   * - ``edge_last``
     - in
     - 1
     - ``clk``
     - Last record of a pass. A one-record pass has both markers set.
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - A candidate record is offered.
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the offered record.
   * - ``cand_data``
     - out
     - 128
     - ``clk``
     - Candidate record (see `Candidate records`_).
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request, held until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - One-cycle pulse that ends an access.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid in the ``reg_ack`` cycle and 0 in every other cycle.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 12
     - see below
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 12
     - see below
     - Scan chain outputs, tied to 0 in the RTL and connected when the chains are stitched.

Chains 0 to 7 belong to the tiles (tile k on chains 2k and 2k+1) and chains 8 and 9 to the verifier, all on ``clk``.
Chain 10 holds the top's ``clk`` flops and chain 11 its ``reg_clk`` flops.

.. list-table:: Port timing at the top
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Outside delay
     - Die edge
     - Clock period
   * - ``edge_*``
     - 400 ps
     - west
     - 1.0 ns
   * - ``cand_*``
     - 550 ps
     - north
     - 1.0 ns
   * - ``reg_*``
     - 2.5 ns
     - south
     - 5.0 ns


Edge records
============

.. list-table:: ``edge_data``
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - x
     - Column, 0 to 4095.
   * - [23:12]
     - y
     - Row, 0 to 4095.
   * - [30:24]
     - g
     - Gradient angle bin, 0 to 127.
   * - [38:31]
     - reserved
     - Ignored.
   * - [39]
     - empty
     - The record marks an empty pass and carries no edge.

Each pass starts with a record marked ``edge_first`` and ends with one marked ``edge_last``.
A frame is pass one followed by pass two, with the same edges in the same order.

An empty pass is one record with ``edge_first`` = ``edge_last`` = 1 and ``edge_data[39]`` = 1.
It carries no edge and sends nothing to the tiles.
An empty pass one gives no peaks, and a frame with an empty pass two gives segment records without a run.
A record with ``edge_data[39]`` = 1 that is not marked both first and last is a marker error (see `Marker errors`_).


Candidate records
=================

The verifier sends one record per L candidate, up to 8 per frame, in pair order.
A frame without an L sends one record with the empty flag set.
The last record of every frame has the last flag set.

.. list-table:: ``cand_data``
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - corner x
     - Corner point, the endpoint of line A at the corner.
   * - [23:12]
     - corner y
     -
   * - [35:24]
     - far A x
     - The other endpoint of line A.
   * - [47:36]
     - far A y
     -
   * - [59:48]
     - far B x
     - The other endpoint of line B.
   * - [71:60]
     - far B y
     -
   * - [76:72]
     - line A
     - Line index i (8 * tile + slot).
   * - [81:77]
     - line B
     - Line index j, greater than i.
   * - [89:82]
     - rows
     - Snapped size along arm A, 0 when size_valid is 0.
   * - [97:90]
     - cols
     - Snapped size along arm B, 0 when size_valid is 0.
   * - [108:98]
     - period A
     - Period of A's dashed side in position bins, Q7.4, 0 if none.
   * - [119:109]
     - period B
     - Period of B's dashed side, Q7.4, 0 if none.
   * - [120]
     - size_valid
     - Both dashed sides have a period.
   * - [123:121]
     - index
     - Candidate index in the frame, 0 to 7.
   * - [125:124]
     - reserved
     - Always 0.
   * - [126]
     - empty
     - The frame has no L. Every other field is 0 except last.
   * - [127]
     - last
     - Last record of the frame.


Transfers and backpressure
==========================

Both streaming ports use the same rules:

* A record is transferred at a rising edge of ``clk`` where valid and ready are both high.
* ``cand_valid`` and ``cand_data`` hold their values until the record is transferred.
* ``edge_ready`` and ``cand_valid`` come from registers and never depend on ``edge_valid`` or ``cand_ready`` in the same cycle.
* The source of edge records can offer, change or withdraw a record in any cycle where no transfer takes place.

``edge_ready`` is low in these cases:

.. list-table:: ``edge_ready`` low
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Until
   * - Core reset, and the clears that follow it
     - The tiles' clear (128 cycles) and the verifier's clear (256 cycles) are done.
   * - After the last record of pass one
     - The queues are drained, the peak scan is done and, for the first record of pass two, ``sts_hist_ready`` is high.
   * - After the last record of pass two
     - The queues are drained, the segment records are sent and the tiles' clear is done.
   * - A target queue of the record is full
     - Every tile queue that the record needs has room.
   * - The first record of a frame or of pass two has reached the head
     - The sequencer has held it for 12 cycles, so that the snapshot or ``ctl_pass2`` reaches the partitions first. At full rate the third record of the pass is taken 15 cycles after the first.
   * - A marker error is being flushed
     - The flush and the clears are done, at the cycle given in `Marker errors`_.

The candidate port follows ``cand_ready``.
When ``cand_ready`` stays low, the result queue fills, the verifier stops and, if it still needs its histograms, the next frame's pass two waits.
Pass one of the next frame is not held back by the candidate port.


Register port
=============

Access rules
------------

The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until ``reg_ack``.
``reg_ack`` is high for exactly one ``reg_clk`` cycle and ends the access.
For a read, ``reg_rdata`` carries the data in that cycle.
For a write, ``reg_rdata`` in that cycle carries no defined value and a testbench does not check it.
If ``reg_req`` is still high in the cycle after ``reg_ack``, it is a new request, taken with the fields present when it is captured.

Handshake
---------

The access crosses to ``clk`` and back with a level on each side.
The address, data and write flag stay in ``reg_clk`` flops and are sampled in ``clk`` only while the synchronized request is high.

.. list-table:: One access, step by step
   :header-rows: 1
   :widths: 8 12 80

   * - Step
     - Clock
     - Event
   * - 1
     - ``reg_clk``
     - At a rising edge where ``reg_req`` is high, the front end is idle and its synchronized acknowledge is low, the front end captures the request fields and raises its request level.
   * - 2
     - ``clk``
     - The request level passes two synchronizer flops.
   * - 3
     - ``clk``
     - On the rising synchronized request the core performs the access once. A write updates the register. A read stores the register's value in a holding register. The core then raises its acknowledge level.
   * - 4
     - ``reg_clk``
     - The acknowledge level passes two synchronizer flops.
   * - 5
     - ``reg_clk``
     - On the rising synchronized acknowledge the front end drives ``reg_ack`` high for one cycle, with ``reg_rdata`` from the holding register, and drops its request level.
   * - 6
     - ``clk``
     - When the synchronized request falls, the core drops its acknowledge level.
   * - 7
     - ``reg_clk``
     - When the synchronized acknowledge is low, the front end is idle again and takes the next request at the following rising edge.

The holding register is stable while the acknowledge level is high, so ``reg_rdata`` never mixes two values.
Steps 2 and 3 take a few ``clk`` cycles, which is less than one ``reg_clk`` cycle.
An access therefore reaches ``reg_ack`` about 4 ``reg_clk`` cycles after step 1, and the front end is idle again 3 to 5 cycles later.
Back-to-back accesses take about 8 to 10 ``reg_clk`` cycles each.
The counts vary by a cycle with the phase of the two clocks, so a testbench checks the order of the events and not their exact count.


Register map
============

Every register is a 32-bit word at a word address.
Bits outside the listed fields read as 0 and ignore writes.
A read of an unmapped address returns 0, and a write to it or to a read-only register is ignored.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 14 8 16 50

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - CENTER
     - RW
     - 0x0800_0800
     - Centre of the distance and position arithmetic.
   * - 0x01
     - SHIFT
     - RW
     - 0x0000_0003
     - Distance and position bin shifts.
   * - 0x02
     - FLOOR
     - RW
     - 0x0000_0010
     - Peak floor.
   * - 0x03
     - GAP
     - RW
     - 0x0000_0004
     - Tracker gap.
   * - 0x04
     - VERIFY
     - RW
     - 0x8006_020C
     - Verifier settings.
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0000
     - Sequencer state and activity.
   * - 0x09
     - DISCARDS
     - RO
     - 0x0000_0000
     - Discarded passes.
   * - 0x0A
     - FRAMES
     - RO
     - 0x0000_0000
     - Completed frames.
   * - 0x40 + i
     - LINE_A[i]
     - RO
     - 0x0000_0000
     - Line i (0 to 31), peak fields.
   * - 0x60 + i
     - LINE_B[i]
     - RO
     - 0x0000_0000
     - Line i, start point.
   * - 0x80 + i
     - LINE_C[i]
     - RO
     - 0x0000_0000
     - Line i, end point.
   * - 0xA0 + i
     - LINE_D[i]
     - RO
     - 0x0000_0000
     - Line i, length.

.. list-table:: Fields
   :header-rows: 1
   :widths: 14 12 18 12 44

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CENTER
     - [11:0]
     - cx
     - 0x800
     - Centre column.
   * - CENTER
     - [27:16]
     - cy
     - 0x800
     - Centre row.
   * - SHIFT
     - [2:0]
     - dist_shift
     - 3
     - Distance bin shift.
   * - SHIFT
     - [6:4]
     - pos_shift
     - 0
     - Position bin shift.
   * - FLOOR
     - [7:0]
     - floor
     - 16
     - A peak's count must be greater than this.
   * - GAP
     - [11:0]
     - gap
     - 4
     - Largest gap bridged by the tracker, in pixels of t.
   * - VERIFY
     - [3:0]
     - solid_frac
     - 12
     - A line is solid when run * 16 >= length * solid_frac.
   * - VERIFY
     - [11:8]
     - angle_tol
     - 2
     - Angle tolerance in bins, for perpendicular and parallel lines.
   * - VERIFY
     - [23:16]
     - corner_radius
     - 6
     - Largest distance of the two corner endpoints, in pixels (maximum of the x and y differences).
   * - VERIFY
     - [31:28]
     - fall_frac
     - 8
     - Autocorrelation threshold in sixteenths of R(0).
   * - STATUS
     - [3:0]
     - state
     - 0
     - Sequencer state code (table below).
   * - STATUS
     - [8]
     - frame
     - 0
     - High from the start of a frame until its segment records are sent and the tiles' clear is done, or until the frame is abandoned.
   * - STATUS
     - [9]
     - verifier busy
     - 0
     - The verifier is working on a frame or clearing its histograms.
   * - DISCARDS
     - [15:0]
     - count
     - 0
     - Discarded passes, saturating at 0xFFFF, cleared only by a core reset.
   * - FRAMES
     - [15:0]
     - count
     - 0
     - Completed frames, wrapping, cleared only by a core reset.
   * - LINE_A
     - [7:0]
     - d
     - 0
     - Peak distance bin.
   * - LINE_A
     - [14:8]
     - bin
     - 0
     - Peak global angle bin.
   * - LINE_A
     - [23:16]
     - count
     - 0
     - Peak count.
   * - LINE_A
     - [31]
     - present
     - 0
     - The slot holds a peak.
   * - LINE_B
     - [11:0]
     - start x
     - 0
     - Segment start point (at tmin).
   * - LINE_B
     - [23:12]
     - start y
     - 0
     -
   * - LINE_B
     - [31:24]
     - run[7:0]
     - 0
     - Low bits of the run counter.
   * - LINE_C
     - [11:0]
     - end x
     - 0
     - Segment end point (at tmax).
   * - LINE_C
     - [23:12]
     - end y
     - 0
     -
   * - LINE_C
     - [25:24]
     - run[9:8]
     - 0
     - High bits of the run counter.
   * - LINE_C
     - [31]
     - solid
     - 0
     - The line is solid, judged from the line's record as it arrives, with the frame's ``solid_frac``.
   * - LINE_D
     - [9:0]
     - length
     - 0
     - Segment length in position bins.

Line i is 8 * tile + slot.
The LINE registers show the segment records of the last frame whose segment records have arrived.

.. list-table:: STATUS state codes
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - State
     - Meaning
   * - 0
     - RESET_CLEAR
     - After a core reset, the clears are running.
   * - 1
     - SYNC
     - Dropping records until the first record of a pass one.
   * - 2
     - PASS1
     - Taking pass one.
   * - 3
     - BETWEEN
     - Draining and scanning after pass one, then waiting for pass two.
   * - 4
     - PASS2
     - Taking pass two.
   * - 5
     - FINISH
     - Draining pass two and sending segment records, then waiting for the next frame.
   * - 6
     - ABORT
     - Flushing a frame after a marker error.

Codes 7 to 15 are not used.


Vote tile ports
===============

Every port of ``vote_tile`` is synchronous to ``clk`` and registered inside the partition.
``rst_n`` is the synchronized core reset and is used synchronously.
The ``ctl_`` inputs are one-cycle pulses.
``sts_idle`` falls at the first rising edge after the one that takes a record, ``sts_scan_done`` falls at the first after the one that samples ``ctl_frame_reset`` or ``ctl_pass2``, and ``sts_clear_busy`` rises at the second after the one that samples ``ctl_clear`` or ``ctl_pass2``.

.. list-table:: Ports of ``vote_tile``
   :header-rows: 1
   :widths: 24 7 8 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronized core reset.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - Scan chain outputs, 0 in the RTL.
   * - ``tile_id``
     - in
     - 2
     - static
     - Tile index k.
   * - ``dist_valid``
     - in
     - 1
     - ``clk``
     - An edge record is offered from the tile's queue.
   * - ``dist_ready``
     - out
     - 1
     - ``clk``
     - The tile takes the record.
   * - ``dist_data``
     - in
     - 32
     - ``clk``
     - Distributor record (table below).
   * - ``cfg_cx``, ``cfg_cy``
     - in
     - 12 each
     - ``clk``
     - Centre from the snapshot.
   * - ``cfg_dist_shift``, ``cfg_pos_shift``
     - in
     - 3 each
     - ``clk``
     - Bin shifts from the snapshot.
   * - ``cfg_floor``
     - in
     - 8
     - ``clk``
     - Peak floor from the snapshot.
   * - ``cfg_gap``
     - in
     - 12
     - ``clk``
     - Tracker gap from the snapshot.
   * - ``ctl_clear``
     - in
     - 1
     - ``clk``
     - Clear all 8 banks (128 cycles). A ``ctl_clear`` or ``ctl_pass2`` during a clear starts it again from the first word.
   * - ``ctl_frame_reset``
     - in
     - 1
     - ``clk``
     - Empty the peak list and the trackers.
   * - ``ctl_scan``
     - in
     - 1
     - ``clk``
     - Start the peak scan.
   * - ``ctl_pass2``
     - in
     - 1
     - ``clk``
     - Pass two starts. Reset the trackers and start the accumulator clear. Pass-two records are taken during this clear.
   * - ``ctl_segments``
     - in
     - 1
     - ``clk``
     - Send the 8 segment records.
   * - ``sts_idle``
     - out
     - 1
     - ``clk``
     - No edge in the lanes, bank pipelines, matchers, position units or output registers.
   * - ``sts_clear_busy``
     - out
     - 1
     - ``clk``
     - The accumulator clear is running, also right after reset.
   * - ``sts_scan_done``
     - out
     - 1
     - ``clk``
     - High from the end of the scan until ``ctl_frame_reset`` or ``ctl_pass2``.
   * - ``ring_prev_out_valid``, ``ring_prev_out_data``
     - out
     - 1, 64
     - ``clk``
     - Local bin-0 column word to the previous tile.
   * - ``ring_prev_in_valid``, ``ring_prev_in_data``
     - in
     - 1, 64
     - ``clk``
     - The previous tile's bin-31 column word.
   * - ``ring_next_out_valid``, ``ring_next_out_data``
     - out
     - 1, 64
     - ``clk``
     - Local bin-31 column word to the next tile.
   * - ``ring_next_in_valid``, ``ring_next_in_data``
     - in
     - 1, 64
     - ``clk``
     - The next tile's bin-0 column word.
   * - ``pos_valid``
     - out
     - 3
     - ``clk``
     - One valid per position lane.
   * - ``pos_ready``
     - in
     - 3
     - ``clk``
     - One ready per position lane.
   * - ``pos_data``
     - out
     - 36
     - ``clk``
     - Lane j at [12j+11:12j] (position record below).
   * - ``seg_valid``
     - out
     - 1
     - ``clk``
     - A segment record is offered.
   * - ``seg_ready``
     - in
     - 1
     - ``clk``
     - The verifier takes the segment record.
   * - ``seg_data``
     - out
     - 96
     - ``clk``
     - Segment record (table below).

The ring words carry 8 counts, the count of distance 8w + n in byte n of word w.
On the wrap links (tile 3's next link and tile 0's previous link) the sender sends the words in reverse order and reverses the bytes in each word, so the receiver sees distance 255 - d.

.. list-table:: ``dist_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [11:0]
     - x
   * - [23:12]
     - y
   * - [30:24]
     - gradient bin g
   * - [31]
     - pass (0 or 1)

.. list-table:: Position record, one ``pos_data`` lane
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [2:0]
     - slot of the matched peak
   * - [11:3]
     - position bin pb (0 to 511)

Each lane is a valid/ready stream of its own.
The lanes keep no order between them, so records of one slot can leave on two lanes in one cycle and out of edge order.

.. list-table:: Segment record ``seg_data``
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - slot
     - Peak slot, 0 to 7. Records come in slot order.
   * - [3]
     - present
     - The slot holds a peak.
   * - [4]
     - has_run
     - The tracker's best record is not empty.
   * - [11:5]
     - bin
     - Global angle bin of the peak.
   * - [19:12]
     - d
     - Distance bin of the peak.
   * - [27:20]
     - count
     - Peak count.
   * - [39:28]
     - start x
     - pmin.x
   * - [51:40]
     - start y
     - pmin.y
   * - [63:52]
     - end x
     - pmax.x
   * - [75:64]
     - end y
     - pmax.y
   * - [85:76]
     - length
     - (tmax - tmin) >> pos_shift, saturated at 1023.
   * - [95:86]
     - run
     - Run counter.

Fields that a record doesn't have (no peak, or no run) are 0.


Verifier ports
==============

Every port of ``verifier`` is synchronous to ``clk`` and registered inside the partition, except the line-table read, which is combinational from registers and registered in the top.

.. list-table:: Ports of ``verifier``
   :header-rows: 1
   :widths: 24 7 8 8 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronized core reset.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - Scan chain outputs, 0 in the RTL.
   * - ``pos_valid``
     - in
     - 12
     - ``clk``
     - Lane 3k + j is tile k's lane j.
   * - ``pos_ready``
     - out
     - 12
     - ``clk``
     - One ready per lane.
   * - ``pos_data``
     - in
     - 144
     - ``clk``
     - Lane 3k + j at [12(3k+j)+11 : 12(3k+j)], as the tile's position record.
   * - ``seg_valid``
     - in
     - 4
     - ``clk``
     - One per tile.
   * - ``seg_ready``
     - out
     - 4
     - ``clk``
     - One per tile.
   * - ``seg_data``
     - in
     - 384
     - ``clk``
     - Tile k's segment record at [96k+95:96k].
   * - ``cfg_cx``, ``cfg_cy``
     - in
     - 12 each
     - ``clk``
     - Centre from the snapshot.
   * - ``cfg_dist_shift``
     - in
     - 3
     - ``clk``
     - Distance bin shift from the snapshot.
   * - ``cfg_solid_frac``
     - in
     - 4
     - ``clk``
     - From the snapshot.
   * - ``cfg_angle_tol``
     - in
     - 4
     - ``clk``
     - From the snapshot.
   * - ``cfg_corner_radius``
     - in
     - 8
     - ``clk``
     - From the snapshot.
   * - ``cfg_fall_frac``
     - in
     - 4
     - ``clk``
     - From the snapshot.
   * - ``ctl_pass2``
     - in
     - 1
     - ``clk``
     - Pulse. Copy the ``cfg_`` inputs for this frame.
   * - ``ctl_hist_clear``
     - in
     - 1
     - ``clk``
     - Pulse. Clear the histograms (256 cycles).
   * - ``sts_hist_ready``
     - out
     - 1
     - ``clk``
     - The histograms are clear and no running verification still needs them.
   * - ``sts_pos_idle``
     - out
     - 1
     - ``clk``
     - No position record is in flight inside the verifier.
   * - ``sts_busy``
     - out
     - 1
     - ``clk``
     - The verifier is working on a frame or clearing its histograms.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A candidate record is offered to the result queue.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The result queue takes the record.
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Candidate record.
   * - ``sts_line_addr``
     - in
     - 7
     - ``clk``
     - Line-table read address. [6:5] selects LINE_A, B, C or D, and [4:0] the line.
   * - ``sts_line_data``
     - out
     - 32
     - ``clk``
     - Line-table word in the LINE register format.

``sts_line_addr`` is the register address minus 0x40.
A line takes its new segment record whole, solid bit included, at the first rising edge of ``clk`` after the edge at which the record is transferred on ``seg_valid`` and ``seg_ready``.
Until then ``sts_line_data`` shows the line's previous record.


Where requests meet
===================

This section gives the outcome at the ports wherever two requests meet on one address or resource.
Where the order is free, the table says which outcomes are allowed.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Register write during a frame
     - The frame keeps the settings of its snapshot, taken when the frame's first record of pass one starts it. A write acknowledged before that record is offered is used by the frame. A write whose request is taken after STATUS[8] has read 1 for the frame is used from the next frame on. Between these two points the order is free, and the frame uses either the old or the new value of that register, never a mix of bits.
   * - Several writes around a frame start
     - Each register is taken whole, but two registers written one after the other can fall on either side of the snapshot. Write every setting before the frame's first record if you need them together.
   * - Register write during verification
     - The verifier works with the copy it took on ``ctl_pass2`` of its own frame. A frame's candidate records never use the settings of a later frame, even when the next frame's pass two starts before the last candidate record has left.
   * - Read of a register while it is written
     - Accesses are done one at a time, so a read returns the value before or after a write, depending on which access is taken first.
   * - Read of STATUS, DISCARDS or FRAMES while it changes
     - The read returns the value of the ``clk`` cycle in which the core performs the access. An increment in that cycle may or may not be included. The value is never a mix of two counts.
   * - Read of a LINE register while the next frame's segment records arrive
     - Each read returns the old or the new record of that line, and the order is free. The four words of one line, or two lines, can come from different frames. Read the lines after the frame's last candidate record and before the next frame's pass two ends to get one frame.
   * - ``cand_ready`` low during verification
     - The verifier stops when the result queue is full, and no record is lost or changed. If the verifier still needs its histograms, ``sts_hist_ready`` stays low and ``edge_ready`` stays low at the first record of the next frame's pass two. Pass one of the next frame runs. FRAMES counts a frame when its last candidate record has been taken by the result queue.
   * - Two tiles' position records for one histogram bank
     - The bank serves the tiles in round-robin order and holds the others back with ``pos_ready``. The histogram does not depend on the order.
   * - Core reset during a register access
     - An acknowledge that is high when ``rst_n`` falls ends an access that the core completed before its reset. ``reg_ack`` stays high until the next rising edge of ``reg_clk``, a read returns the value from before the reset, and a write was applied before the reset values, which then replace it. From the first rising edge of ``reg_clk`` after ``rst_n`` falls, no acknowledge rises until the core has left reset and completed the access again. Where ``rst_n`` falls within the setup time of that edge, the acknowledge can still rise at it and then has the same meaning. An access that has not reached ``reg_ack`` waits and is taken again no earlier than the seventh rising edge of ``reg_clk`` after ``rst_n`` rises. A write is then applied after the reset values, and a read returns the value after reset. A core reset changes ``reg_ack`` and ``reg_rdata`` only at rising edges of ``reg_clk``.
   * - Register-port reset during an access
     - The front end returns to idle with ``reg_ack`` low, and no acknowledge is given for the access. A write whose request level had already risen may or may not be applied. The core, the frame in progress and the streaming ports are not affected.
   * - Register access in the first cycle after ``reg_rst_n`` is released
     - The request is taken as soon as the synchronized acknowledge is low, which is at once unless the core still holds the acknowledge of an access cut off by the reset.
   * - Register access in the first cycle after ``rst_n`` is released
     - The access completes normally while the clears run. A read returns the reset values.
   * - Core reset during a frame
     - The frame is lost. Its accumulators, histograms, queues, snapshot, counters and configuration are reset, and no candidate record is sent for it. ``edge_ready`` and ``cand_valid`` are low during the reset and the clears. The sequencer then drops records until the first record of a pass one (see `Marker errors`_).
   * - Edge record offered in the first cycle after ``rst_n`` is released
     - It is not taken before the clears are done. If it is the first record of a pass one, it then starts a frame. Otherwise it is dropped and counted as in SYNC.
   * - Edge record offered in the first cycle after ``reg_rst_n`` is released
     - The edge port does not depend on the register-port reset, and the record is taken as usual.
   * - Candidate records after ``rst_n``
     - Records in the result queue are lost. ``cand_valid`` stays low until the clears are done.

Marker errors
-------------

The sequencer expects the markers of the frame in order: pass one from its first to its last record, then pass two from its first to its last record, then the first record of the next frame's pass one.
A record that does not fit, or a record with the empty flag that is not marked both first and last, is a marker error.

On a marker error inside pass one, between the passes or inside pass two, the frame is abandoned:

* ``edge_ready`` is low while the frame is flushed. The queues are emptied, the tiles empty their peak lists and trackers and clear their accumulators, and, if pass two had started, the verifier clears its histograms once the position streams are idle. The cycle in which ``edge_ready`` rises again is given below.
* The abandoned frame sends no segment record and no candidate record. The LINE registers keep the previous frame, and FRAMES doesn't count it.
* DISCARDS counts 1 for the interrupted pass. An error between the passes counts as abandoning pass two.
* After the flush the sequencer is in SYNC, where the record that caused the error starts the next frame if it is the first record of a pass one and is otherwise the first record dropped.

The record reaches the head of the edge input at the rising edge that transfers it, or later if it waits in the skid register behind a record that has no queue room.
The sequencer sees it in the following cycle, and ``edge_ready`` is low from the second rising edge after the record reaches the head.
A record transferred at the first of these edges waits behind it in the skid register, and the port then opens only when the sequencer takes or drops the record that caused the error.
This adds 1 cycle to the counts below if that record is dropped and 14 if it starts a frame, because the sequencer holds the first record of a frame for 12 cycles, and 1 more if the record behind it is marked last and is dropped too, because the port stays closed until a transferred record marked last has been taken.
On an error inside pass one or pass two the sequencer also empties the distributor queues one cycle later, so records that were accepted ahead of the error but not yet taken by a tile are dropped without voting.
The tiles finish only the records that they had already taken.
Once the queues are empty and every tile is idle (and, if pass two had started, the position streams are empty and the verifier's position units are idle), the sequencer waits 12 cycles, the tiles clear their accumulators (128 cycles), and the sequencer waits another 12 cycles before it opens the port.

.. list-table:: Rising edges at which ``edge_ready`` is low while a marker error is flushed
   :header-rows: 1
   :widths: 60 40

   * - Case
     - ``edge_ready`` low for
   * - No tile holds a record of the abandoned frame, for example on an error between the passes
     - Exactly 159 cycles
   * - The tiles still hold records of the abandoned pass
     - 159 cycles plus the cycles that the tiles and the verifier's histogram banks need to finish those records, never more than 1,325 cycles

In SYNC every record is taken and dropped until the first record of a pass one, which starts a frame.
Every dropped record with ``edge_first`` = 1 counts 1 in DISCARDS.
A record with the empty flag that is not marked both first and last never starts a frame.
After a completed frame a record that does not start the next frame abandons nothing, because the frame's passes are complete. The sequencer is then in SYNC. The record is dropped, and the previous frame's verification and candidate records go on.

.. list-table:: DISCARDS for common faults, when the source then goes on with the rest of its frames
   :header-rows: 1
   :widths: 56 12 32

   * - Fault
     - DISCARDS
     - Recovery
   * - Last marker of pass one missing, so pass two's first record arrives inside pass one
     - +2
     - The next frame starts normally.
   * - Last marker of pass two missing, so the next frame's first record arrives inside pass two
     - +1
     - That record starts the next frame.
   * - Pass two missing, so the next frame's first record follows the last record of pass one
     - +1
     - That record starts the next frame.
   * - A pass-one record without first set follows the last record of pass one, and pass two follows it
     - +2
     - The next frame starts normally.
   * - First record of a pass one inside pass one
     - +1
     - That record starts a frame.
   * - A pass two arrives when a frame start is expected (after reset or between frames)
     - +1
     - The next frame starts normally.
   * - Empty flag on a record inside pass one, not marked both first and last
     - +2
     - The next frame starts normally.
   * - Empty flag on a record inside pass two, not marked both first and last
     - +1
     - The next frame starts normally.
   * - Core reset in pass one
     - 1 after the reset
     - The counter restarts from 0, and the frame's pass two counts when it is dropped.
   * - Core reset between the passes
     - 1 after the reset
     - As above.
   * - Core reset in pass two
     - 0 after the reset
     - The rest of pass two has no first record.

A record with the empty flag and first set, inside a pass, counts one more, because it is dropped as a first record.
