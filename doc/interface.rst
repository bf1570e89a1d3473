Interface
=========

The unit has one clock, ``clk``, and one reset, ``rst_n``. Every port below is
sampled or driven on the rising edge of ``clk``. Bit 0 is the least significant
bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 1.1 GHz in function mode (0.909 ns), 200 MHz in scan shift (5.0 ns)
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in function mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs, one a chain
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; driven low in the RTL, connected when the chains are stitched
   * - ``s_axis_pix_tdata``
     - in
     - 64
     - eight pixels a beat; pixel 0 (leftmost) in bits 7:0, pixel 7 in bits 63:56
   * - ``s_axis_pix_tvalid``
     - in
     - 1
     - pixel beat valid
   * - ``s_axis_pix_tready``
     - out
     - 1
     - pixel beat accepted when high with ``tvalid``
   * - ``s_axis_pix_tlast``
     - in
     - 1
     - last beat of an image row
   * - ``s_axis_pix_tuser``
     - in
     - 1
     - first beat of a frame
   * - ``cmd_data``
     - in
     - 64
     - command packet
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_ready``
     - out
     - 1
     - command accepted when high with ``cmd_valid``
   * - ``rsp_data``
     - out
     - 64
     - reply packet
   * - ``rsp_valid``
     - out
     - 1
     - reply valid
   * - ``rsp_ready``
     - in
     - 1
     - reply taken when high with ``rsp_valid``
   * - ``m_axis_kp_tdata``
     - out
     - 128
     - keypoint record beat
   * - ``m_axis_kp_tvalid``
     - out
     - 1
     - record beat valid
   * - ``m_axis_kp_tready``
     - in
     - 1
     - record beat taken when high with ``tvalid``
   * - ``m_axis_kp_tlast``
     - out
     - 1
     - third and last beat of a record

All three streams follow the AXI4-Stream handshake. A transfer takes place in a
cycle in which valid and ready are both high. Once a valid is raised it stays
high, with its data unchanged, until the transfer; the unit keeps this rule on
its outputs and relies on it at its inputs.

Pixel stream
------------

A frame is a raster of ``HEIGHT`` rows of ``WIDTH`` 8-bit pixels, row 0 first
and column 0 first in each row. A row takes ``WIDTH``/8 beats. The first beat
of a frame carries ``tuser`` high, and the last beat of each row carries
``tlast`` high.

The unit counts rows and columns by the configured ``WIDTH`` and ``HEIGHT``.
``tlast`` is checked and never used to find the end of a row.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - ``tlast`` on a beat other than the row's last, or missing on the row's last beat
     - ``STATUS.ROW_LENGTH`` is set; the beat is taken at its counted position
   * - ``tuser`` on any beat
     - a new frame starts at row 0, column 0 with that beat; when the previous frame
       was neither complete nor ended by ``ABORT`` (after reset there is none),
       ``STATUS.FRAME`` is set
   * - a beat after the last row of a frame, without ``tuser``
     - the beat is accepted and discarded, and its ``tlast`` is not checked;
       ``STATUS.FRAME`` is set
   * - a beat before the first ``tuser`` after reset, or after ``ABORT``
     - the beat is accepted and discarded; no status bit is set
   * - ``tuser`` and ``tlast`` on one beat
     - the beat starts a frame and sets ``STATUS.ROW_LENGTH``, since a row has at
       least 8 beats

For a beat accepted in cycle T, ``STATUS.ROW_LENGTH`` is set at the end of
cycle T+2. ``STATUS.FRAME`` is set at the end of T+1 for a ``tuser`` beat and
at the end of T+2 for a beat after the last row.

The pixel port never holds ``tready`` low except during reset and while the
unpacker still holds pixels of the current beat. One pixel of the beat moves
into the window each cycle, and the next beat is accepted in the cycle in which
the current beat's last pixel is taken, so a stream with ``tvalid`` held high
moves one pixel every cycle with no gap between beats. A beat accepted in cycle
T advances its pixel l (0 to 7) in cycle T + 2 + l. Discarded beats are unpacked
at the same rate.

Keypoint records
----------------

A record leaves as three beats. ``tlast`` is high on the third.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - beat
     - ``m_axis_kp_tdata``
   * - 0
     - bits 63:0 the information word below, bits 127:64 zero
   * - 1
     - descriptor bits 127:0
   * - 2
     - descriptor bits 255:128

.. list-table:: Information word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 10:0
     - ``X``
     - column of the keypoint centre
   * - 11
     - ``SATURATED``
     - 1 when the Harris response was clipped to the 24-bit range
   * - 23:12
     - ``Y``
     - row of the keypoint centre
   * - 31:24
     - ``SCORE``
     - FAST score of the centre, 1 to 255
   * - 39:32
     - ``FRAME``
     - frame tag: bits 7:0 of ``FRAME_COUNT`` after the start of the keypoint's frame
       was counted
   * - 63:40
     - ``HARRIS``
     - Harris response, two's complement, clipped to -2^23 to 2^23 - 1

The frame tag is stored with the record when the record is formed. A record of
frame f that is still waiting when frame f+1 starts leaves with the tag of f.

Records leave in the order of their centres in raster order of their frames.
Beats of one record follow each other as fast as ``tready`` allows; a record
never interleaves with another. A record waiting in the list shows its first
beat in the cycle after the last transfer of the record before it.

Keypoint list
^^^^^^^^^^^^^

Records wait in a list of 256. A record that is formed while the list is empty
and the output holds no record goes straight to the output. A record that finds
the list full (256 records waiting) is dropped and counted in ``DROPPED_COUNT``;
every other record is counted in ``KEYPOINT_COUNT``. The record that is being
sent, from its first beat with ``tvalid`` high to its last transfer, is not
counted as waiting.

Commands and replies
--------------------

Every accepted command gives exactly one reply, and replies come in the order
of their commands. The unit takes one command at a time: ``cmd_ready`` stays low
from the transfer of a command until its reply has been taken. The reply is
valid in the second cycle after the command transfer, and ``cmd_ready`` is high
again in the cycle after the reply is taken.

.. list-table:: Command packet
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 31:0
     - ``DATA``
     - write data
   * - 39:32
     - ``ADDRESS``
     - register address
   * - 47:40
     - reserved
     - ignored
   * - 55:48
     - ``TAG``
     - returned in the reply
   * - 63:56
     - ``OPCODE``
     - operation, from the table below

.. list-table:: Reply packet
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - content
   * - 31:0
     - ``DATA``
     - read data or the operation's result, else zero
   * - 39:32
     - ``ADDRESS``
     - the command's address
   * - 47:40
     - ``STATUS``
     - outcome, from the table below
   * - 55:48
     - ``TAG``
     - the command's tag
   * - 63:56
     - ``OPCODE``
     - the command's opcode

.. list-table:: Operations
   :header-rows: 1
   :widths: 10 15 75

   * - opcode
     - name
     - action and reply data
   * - 0x01
     - ``READ``
     - reads the register at ``ADDRESS``; the reply carries its value
   * - 0x02
     - ``WRITE``
     - writes ``DATA`` to the register at ``ADDRESS``; reply data zero
   * - 0x10
     - ``FLUSH``
     - discards every record waiting in the list; the reply carries the number
       discarded
   * - 0x11
     - ``SNAPSHOT``
     - copies ``KEYPOINT_COUNT``, ``DROPPED_COUNT`` and ``FRAME_COUNT`` into their
       snapshot registers in one cycle; reply data zero
   * - 0x12
     - ``ABORT``
     - ends the current frame: beats are discarded until the next ``tuser``;
       reply data zero

.. list-table:: Reply status
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - done
   * - 1
     - ``BAD_OPCODE``
     - opcode not in the table; nothing changed
   * - 2
     - ``BAD_ADDRESS``
     - ``READ`` or ``WRITE`` to an address that is not in the register map; nothing changed
   * - 3
     - ``READ_ONLY``
     - ``WRITE`` to a read-only register; nothing changed
   * - 4
     - ``BAD_VALUE``
     - ``WRITE`` of a value outside the register's range; nothing changed

For ``FLUSH``, ``SNAPSHOT`` and ``ABORT`` the address is not checked. Each
operation acts at the end of the cycle after its command transfer. After an
``ABORT`` no further pixel of the frame moves into the window, including pixels
of a beat that was already accepted, so the frame gives the records whose last
pixel moved before that, which are a leading part of its full list. A pixel
that advances in the cycle in which ``ABORT`` acts still moves. ``ABORT`` does
not shorten the unpacking of a beat already accepted.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 12 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x56464501
     - unit identifier and version
   * - 0x01
     - ``WIDTH``
     - RW
     - 2048
     - bits 11:0, image width in pixels: a multiple of 8 from 64 to 2048
   * - 0x02
     - ``HEIGHT``
     - RW
     - 4095
     - bits 11:0, image height in rows: 16 to 4095
   * - 0x03
     - ``THRESHOLD``
     - RW
     - 20
     - bits 7:0, FAST threshold
   * - 0x04
     - ``HARRIS_K``
     - RW
     - 10
     - bits 7:0, Harris k in units of 1/256
   * - 0x05
     - ``STATUS``
     - RW1C
     - 0
     - sticky flags, cleared by writing 1: bit 0 ``ROW_LENGTH``, bit 1 ``FRAME``;
       bit 2 is reserved and reads 0; bits 31:3 read 0
   * - 0x06
     - ``KEYPOINT_COUNT``
     - RO
     - 0
     - records passed to the output, stored or bypassed, each counted at the
       clock edge after the one at which it is stored or bypassed
   * - 0x07
     - ``DROPPED_COUNT``
     - RO
     - 0
     - records dropped at a full list, each counted at the clock edge after the
       one at which it is dropped
   * - 0x08
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames started, each counted at the clock edge after the one that accepts
       its ``tuser`` beat
   * - 0x09
     - ``LIST_LEVEL``
     - RO
     - 0
     - records waiting in the list, 0 to 256
   * - 0x0A
     - ``SNAP_KEYPOINT_COUNT``
     - RO
     - 0
     - ``KEYPOINT_COUNT`` at the last ``SNAPSHOT``
   * - 0x0B
     - ``SNAP_DROPPED_COUNT``
     - RO
     - 0
     - ``DROPPED_COUNT`` at the last ``SNAPSHOT``
   * - 0x0C
     - ``SNAP_FRAME_COUNT``
     - RO
     - 0
     - ``FRAME_COUNT`` at the last ``SNAPSHOT``

Bits of a RW register above its field read 0 and are ignored on a write. The
counters are 32 bits wide and wrap. A ``WIDTH`` or ``HEIGHT`` write is checked
against the whole 32-bit ``DATA``.

Settings take effect at a frame start
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``WIDTH``, ``HEIGHT``, ``THRESHOLD`` and ``HARRIS_K`` are written into pending
registers, and a read returns the pending value. A ``WRITE`` reaches its pending
register at the end of the cycle after its command transfer. The unit copies all
four pending values into the frame's settings in the cycle in which it accepts
the beat that carries ``tuser``, and every pixel of the frame is processed with
those settings, at every stage, however long the frame stays in the pipeline.
A ``WRITE`` whose command transfer comes 2 or more cycles before the ``tuser``
beat's transfer therefore takes effect with that frame, and any later one at the
next frame start. The settings in force after reset, until the first frame
start, are the reset values.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ``STATUS`` bit set by an event in the cycle in which a write clears it
     - the bit stays set
   * - a counter read in the cycle in which it counts
     - the reply carries the value before the count
   * - ``SNAPSHOT`` in the cycle in which a counter counts
     - the snapshot holds the value before the count
   * - ``FLUSH`` while a record is being sent
     - that record is sent in full; the records waiting behind it are discarded
   * - ``FLUSH`` in the cycle in which a record is formed
     - the new record is kept; it goes to the output or the list as if the list
       had been empty
   * - a record formed when the list is full
     - the record is dropped and ``DROPPED_COUNT`` counts it; the list is unchanged
   * - a list write and a list read wanted in the same cycle
     - the write goes first and the read follows in the next cycle; no record is
       lost or reordered
   * - ``ABORT`` acting in the cycle in which a ``tuser`` beat is accepted
       (its command transferred one cycle earlier)
     - the new frame starts and is not aborted
   * - a configuration write in mid-frame
     - takes effect at the next frame start

Reset
-----

``rst_n`` is asynchronous at the pin. Two flip-flops synchronise it, and the
result resets every control register synchronously, so the clock must run
during reset. Below, cycle n is the clock period that begins at rising edge n,
edge 0 is the first edge that samples ``rst_n`` low, and edge k is the first
edge that samples it high again. The internal reset is active in cycles 1 to k,
and registers are cleared at edges 2 to k+1.

``rst_n`` must stay low for at least 2 rising edges of ``clk`` (k of 2 or more).
That length clears the unpacker, the pipeline valid flags, the list pointers,
the output register, the command and reply registers and the counters. The line
buffers, the score buffer and the list memories are not cleared, and their
contents are never used before they are written again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cycle
     - ports
   * - up to cycle 0
     - transfers complete normally at the edge that ends the cycle, and are then
       lost to the reset: a beat is not processed and a command gets no reply
   * - 1 to k
     - ``s_axis_pix_tready``, ``cmd_ready``, ``rsp_valid`` and ``m_axis_kp_tvalid`` are low
   * - k+1
     - ``s_axis_pix_tready`` and ``cmd_ready`` are high, so a transfer offered in
       that cycle is accepted

A reply that was being offered when the reset took effect is withdrawn and
never sent, and so is a record none of whose beats had been taken. A record
whose first beats were taken is cut, and its remaining beats and ``tlast`` are
not sent, so the keypoint sink must be reset with the unit.
