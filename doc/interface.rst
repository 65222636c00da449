Ports and registers
===================

This chapter specifies what is seen at the ports of ``bpp`` and in its registers. It is complete enough to
verify the block from, and the reference model (``model/``) follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock ``core_clk``, 118 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``hclk``
     - in
     -
     - fabric clock ``fabric_clk``, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, active low; asserts asynchronously and is released synchronously to ``hclk``
   * - ``s_axis_tdata[63:0]``
     - in
     - ``clk``
     - input stream data (header or samples)
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - input stream valid
   * - ``s_axis_tready``
     - out
     - ``clk``
     - input stream ready
   * - ``s_axis_tuser``
     - in
     - ``clk``
     - marks the header beat
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - marks the last sample beat of a ping
   * - ``m_axis_tdata[31:0]``
     - out
     - ``clk``
     - output pixel
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - output stream valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - output stream ready
   * - ``m_axis_tuser``
     - out
     - ``clk``
     - marks the first pixel of a tile, (0, 0)
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - marks the last pixel of a tile, (31, 31)
   * - ``ahb_hsel`` ... ``ahb_hrdata[31:0]``
     - 
     - ``hclk``
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hwdata[31:0]``, ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out)
   * - ``test_mode``
     - in
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - tester
     - 1 during scan shift; opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - tester
     - scan chain inputs; chain 2 shifts on ``hclk``, the others on ``clk``
   * - ``scan_out[7:0]``
     - out
     - tester
     - scan chain outputs, held low while ``test_mode`` is 0

Both streams follow AXI4-Stream: a beat is transferred at a rising edge of ``clk`` at which ``tvalid`` and
``tready`` are both high, and a source holds its beat until then. ``hburst`` and ``hprot`` are ignored.

Tile and coordinates
--------------------

A tile holds 32 x 32 pixels for each of two receiver channels. Pixel (row, col) lies at ``x = col * PITCH``
along track and ``y = row * PITCH`` across track, in the tile's frame, with the pixel (0, 0) at the origin. Rows
are lines of constant ground range. All positions are in quarter range bins (unit ``u``, 0.25 bin).

Each channel keeps its tile as two banks. Pixel (row, col) lies in bank ``row[0] ^ col[0]`` at word
``{row[4:0], col[4:1]}``. Each word holds the 32-bit I value in bits 31:0 and the 32-bit Q value in bits 63:32,
both two's complement, and every addition wraps modulo 2^32.

Input stream
------------

A ping is one header beat (``s_axis_tuser`` high) followed by exactly 512 sample beats, of which the last, and
only the last, has ``s_axis_tlast`` high. ``s_axis_tlast`` is ignored on the header beat, and ``s_axis_tuser``
is high on no sample beat.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - meaning
   * - 11:0
     - ``px``
     - along-track position of both phase centres, signed, in ``u``
   * - 23:12
     - ``py``
     - across-track position of both phase centres, signed, in ``u``
   * - 34:24
     - ``h0``
     - height of channel 0's phase centre above the tile plane, unsigned, in ``u``
   * - 45:35
     - ``h1``
     - height of channel 1's phase centre, unsigned, in ``u``
   * - 52:46
     - ``centre``
     - footprint centre column, signed (-64 to 63)
   * - 57:53
     - ``row_first``
     - first footprint row
   * - 62:58
     - ``row_last``
     - last footprint row
   * - 63
     - ``last``
     - this ping is the last of its tile

Sample beats
~~~~~~~~~~~~

Sample beat k (k = 0 to 511) carries range bin k of both channels: channel 0 in bits 31:0 and channel 1 in bits
63:32, each with a 16-bit signed I in the lower half and a 16-bit signed Q in the upper half. Bin k of a channel
is written to the segment bank ``k[0]`` (even or odd) at word ``{half, k[8:1]}``, where ``half`` is the
ping-pong half assigned to the ping.

Malformed pings
~~~~~~~~~~~~~~~

A ping that breaks the framing above is dropped whole. It contributes nothing, and ``MALFORMED_COUNT``
increments once for each of these events:

- a sample beat with ``s_axis_tlast`` high before the 512th sample beat (early ``tlast``),
- a 512th sample beat with ``s_axis_tlast`` low (late ``tlast``); the beats that follow are discarded up to the
  next header beat and belong to no ping, so a beat with ``s_axis_tlast`` high among them is a further event,
- a header beat while a ping is incomplete (the incomplete ping is dropped and the new header starts a ping),
- a sample beat with ``s_axis_tlast`` high that belongs to no ping (a missing header); sample beats outside a
  ping are discarded.

The ``last`` flag of a dropped ping whose header was received still ends the tile, so the readout of the tile
still takes place. Such a tile end takes a place in the ping queue, in arrival order, but no ping-pong half.

Flow control
~~~~~~~~~~~~

The segment memories hold two pings, and the ping queue holds two entries, each a ping or the tile end of a
dropped ping. ``s_axis_tready`` is high whenever a ping-pong half is free or the ping being received has a half.
It is low while the core is in reset, until its reset synchronizer has released, while both halves hold pings
that wait for the walker, or while both queue entries are taken. Sample reads are made at one stage of the walk
pipeline, after the range and its square root. A ping's half is freed in the cycle after the ping's last slot,
an empty one included, has passed that stage, so a ping whose footprint ends in k empty rows keeps its half k
cycles longer. A sample written into the half for a later ping is never read for an earlier one, however late
in the walk the earlier ping's lowest range bins are read. Pings that arrive during a readout, or while ``RUN`` is 0, are received and held until the
walker takes them.

Backprojection
--------------

Footprint and walk
~~~~~~~~~~~~~~~~~~

A ping's footprint covers the rows ``row_first`` to ``row_last`` (none if ``row_first > row_last``). In row r of
it, with ``d = r - row_first``, the columns are

::

   lo(r) = centre + FOOT_LO0 + floor(d * FOOT_SLOPE_LO / 8)
   hi(r) = centre + FOOT_HI0 + floor(d * FOOT_SLOPE_HI / 8)

with ``lo`` raised to at least 0 and ``hi`` lowered to at most 31. A row is empty when ``lo`` then exceeds
``hi``, which includes a row lying wholly outside the tile.

The walker takes pings in arrival order and walks each in serpentine order: row ``row_first`` from ``lo`` to
``hi``, the next row from ``hi`` to ``lo``, and so on, alternating by ``d[0]``. The walk uses issue slots, one
per ``clk`` cycle. A pixel takes one slot, an empty row of the footprint takes one empty slot, and the first
pixel of a row follows the last pixel of the previous row in the next slot. A ping's first slot, a pixel or an
empty row, follows the previous ping's last slot when the ping has been received by then, that is, when its last
sample beat was taken five or more cycles before that slot (back-to-back pings). Otherwise its first slot comes
five cycles after that beat.

The walker generates footprint rows one row ahead of the walk and takes the next ping as soon as it has generated
every row of the ping before. For a ping of two or more rows that is in the slot before its second-to-last row
starts, up to two rows before its last slot (64 slots for rows of 32 pixels, plus bubbles), and for a ping of
one row it is in the cycle after that ping was taken. ``STATUS.HELD`` stops counting a ping in the cycle after
it is taken, or for a tile's first ping in the second cycle after. ``RUN`` at 0 and ``RESYNC`` act only on pings
not yet taken.
The walker takes no ping while ``RUN`` is 0, during the initialization after a core reset or after the discard
of ``RESYNC``, or from the end of a tile's last ping until its readout has ended. A tile's first ping is taken
only once the previous tile's last pixel has left the interferometry pipeline for the output buffer, and only
with a committed register set (see Register set).

Bubble rule
~~~~~~~~~~~

Every update reads its pixel three slots before it writes the pixel back, except an update whose pixel was also
issued one, two or three slots earlier, which takes the newest of those values and skips the read. Each bank is
single-ported. The walker therefore holds a pixel for one slot (a bubble) exactly when the pixel needs a read
and the slot three before holds an update of the same bank. A bubble is an empty slot. Every slot holding a
pixel is counted in ``UPDATE_CYCLES``, and every bubble in ``BUBBLE_CYCLES``, in the cycle after the slot.

Range
~~~~~

For pixel (row, col) and channel ``c`` (height ``hc``), in integers:

::

   dx = col * PITCH - px
   dy = row * PITCH - py
   r2 = dx*dx + dy*dy + hc*hc
   r  = floor(sqrt(r2 * 4096))          range in 1/256 bin
   n  = r >> 8                           range bin
   w  = (r >> 2) & 63                    interpolation weight, in 1/64
   phase = ((r * PHASE_RATE) >> 8) & 4095   carrier phase, in 1/4096 turn

The pixel is outside the segment when ``r2 >= 2044 * 2044`` (``n`` would exceed 510), and its contribution is
then zero for that channel.

Interpolation
~~~~~~~~~~~~~

With ``s[k]`` the channel's sample in bin k of the ping, and for I and Q separately:

::

   a = s[n] + (((s[n+1] - s[n]) * w) >> 6)

where ``>>`` is an arithmetic shift (floor). The two samples come from both banks in one cycle: for even ``n``
from even word ``n/2`` and odd word ``n/2``, for odd ``n`` from odd word ``(n-1)/2`` and even word ``(n+1)/2``.

Rotation
~~~~~~~~

The sine table holds ``S(k) = floor(2047 * sin(2 * pi * k / 4096) + 0.5)`` for k = 0 to 1024. With
``q = phase[11:10]`` and ``i = phase[9:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``cos``
     - ``sin``
   * - 0
     - ``S(1024 - i)``
     - ``S(i)``
   * - 1
     - ``-S(i)``
     - ``S(1024 - i)``
   * - 2
     - ``-S(1024 - i)``
     - ``-S(i)``
   * - 3
     - ``S(i)``
     - ``-S(1024 - i)``

With the interpolated sample ``a + jb`` the contribution is

::

   I = (a * cos - b * sin) >> 8
   Q = (a * sin + b * cos) >> 8

formed with three multipliers, ``k1 = cos * (a + b)``, ``k2 = a * (sin - cos)``, ``k3 = b * (cos + sin)``,
``I = (k1 - k3) >> 8`` and ``Q = (k1 + k2) >> 8``. Both are sign-extended to 32 bits and added into the pixel.

Tile readout
------------

When a tile's last ping has been walked and its last update written back, the interferometry unit reads both
channels' tiles twice in raster order (row 0 column 0 to 31, then row 1, and so on). Each read takes both
channels' values of one pixel. Tile values are first rounded to 12 bits:

::

   v12 = sat12((v + (1 << (READ_SHIFT - 1))) >> READ_SHIFT)     for READ_SHIFT > 0
   v12 = sat12(v)                                               for READ_SHIFT = 0

with ``sat12`` limiting to -2048 to 2047 and the rounding add made exactly, without the 32-bit wrap of the
tile words, for I and Q of each channel (``a0 + j b0`` and ``a1 + j b1``). The
cross-channel conjugate product is

::

   pr = a0 * a1 + b0 * b1
   pi = b0 * a1 - a0 * b1

Arctangent
~~~~~~~~~~

Phases come from a CORDIC in vectoring mode over 12 iterations, in exact integer arithmetic on signed values.
With input ``(x0, y0)``:

::

   if x0 < 0:  x = -x0, y = -y0, z = 32768    else  x = x0, y = y0, z = 0
   for i in 0 .. 11:
       if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A[i]
       else:       x, y, z = x - (y >> i), y + (x >> i), z - A[i]
   angle = (z >> 4) & 4095        in 1/4096 turn
   mag   = min(x >> 8, 65535)

where z is kept modulo 65536 and ``A[i] = floor(65536 * atan(2^-i) / (2 * pi) + 0.5)``, which gives 8192, 4836,
2555, 1297, 651, 326, 163, 81, 41, 20, 10 and 5. ``mag`` carries the CORDIC gain (about 1.647).

First pass
~~~~~~~~~~

The products are summed over each 4 x 4 block (block row ``row >> 2``, block column ``col >> 2``), and each
block's phase ``B`` is the CORDIC angle of its sum. Block phases are unwrapped along range, down each block
column:

::

   U[0][bc]  = sext12(B[0][bc])
   U[br][bc] = U[br-1][bc] + sext12(B[br][bc] - U[br-1][bc])

where ``sext12`` takes the lower 12 bits as a signed number.

Second pass
~~~~~~~~~~~

Each pixel's phase ``p`` and magnitude ``m`` are the CORDIC angle and ``mag`` of its product. The phase is
unwrapped to its block's estimate and scaled by its row's coefficient:

::

   u      = U[br][bc] + sext12(p - U[br][bc])
   height = sat16((u * COEF[row]) >> 12)

The output beat carries ``height`` in bits 15:0 (signed) and ``m`` in bits 31:16 (unsigned). Pixels leave in
raster order, with ``m_axis_tuser`` high on pixel (0, 0) and ``m_axis_tlast`` high on pixel (31, 31).

The second pass clears each pixel of both tiles after its read, so a tile's memory is zero once its readout has
ended, and the next tile starts from zero whether or not its pings touch every pixel.

Readout timing
~~~~~~~~~~~~~~

With ``CORDIC_STAGES`` at 12 the readout makes one read a cycle, 2,048 reads in all, so ``READOUT_CYCLES`` is
2,048. With ``CORDIC_STAGES`` from 6 to 11 each pixel passes the CORDIC twice, the readout makes one read every
second cycle in both passes, and ``READOUT_CYCLES`` is 4,096. ``READOUT_CYCLES`` counts from the cycle of the
first read to the last cycle of the last read's slot. The last output beat follows the last read after the
pipeline latency given in the specification. While ``m_axis_tready`` is low the second pass stops issuing
reads once its output buffer cannot take the pixels in flight, and ``READOUT_CYCLES`` grows by no more than
the refused cycles, those in which ``m_axis_tvalid`` is high and ``m_axis_tready`` low. With a beat taken every N cycles it is at most 1,024 (N + 1) at 12 stages, for example 3,038
at N = 2 and 4,020 at N = 3 (*Specification*, section *Tile banking and readout*). Release 2.0, with a shorter
output buffer, read 3,848 and 4,768. No pixel is lost or sent twice.

Register interface
------------------

Registers are 32 bits wide and are reached by word transfers over AHB-Lite. Fields not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B425050
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``RUN`` (reset 0): the walker takes pings. Bit 1 ``CLEAR``: writing 1 clears the six counters at
       0x040 to 0x054, reads 0. Bit 2 ``COMMIT``: writing 1 commits the staged register set,
       reads 0. Bit 3 ``RESYNC``: writing 1 discards pings up to the next tile end (see Resets), reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``INIT``: the tile memories are being zeroed, after a core reset or a discard, or the zeroing
       after a discard waits for the walk and the readout to end. Bit 1 ``WALK``: a ping is being walked, its
       updates are in flight, or its tile has ended and the readout has not yet started. Bit 2 ``READOUT``: a
       readout is in progress. It clears at the end of the readout's reads and clears, when up to about 49 of
       the tile's last pixels can still be in the interferometry pipeline and the output buffer if
       ``m_axis_tready`` is low. Bits 4:3 ``HELD``: pings received and not yet taken by the walker (0 to 2). A
       tile end of a dropped ping that waits in the queue is not counted and shows in no bit. Bit 5 ``STAGED``:
       a committed set waits for its tile. Bit 6 ``CHANGED``: a set register has been written since the last
       commit. Bit 7 ``RESYNC``: pings are being discarded up to the next tile end. A ping is received two
       cycles after its last sample beat is taken. From then until its walk has ended, and for a tile's last ping
       until the tile's readout has ended, at least one of ``HELD``, ``WALK`` and ``READOUT`` is set. From the
       end of a discard until its zeroing pass ends, ``WALK``, ``READOUT`` or ``INIT`` is set.
   * - 0x010
     - ``PITCH``
     - RW
     - bits 7:0, pixel pitch in ``u`` (reset 0)
   * - 0x014
     - ``FOOTPRINT``
     - RW
     - bits 7:0 ``FOOT_LO0``, 15:8 ``FOOT_HI0``, 23:16 ``FOOT_SLOPE_LO``, 31:24 ``FOOT_SLOPE_HI``, each signed,
       slopes in 1/8 column per row (reset 0)
   * - 0x018
     - ``PHASE_RATE``
     - RW
     - bits 15:0, carrier phase per range bin in 1/4096 turn (reset 0)
   * - 0x01C
     - ``READ_SHIFT``
     - RW
     - bits 4:0, rounding shift of tile values at readout (reset 0)
   * - 0x040
     - ``UPDATE_CYCLES``
     - RO
     - slots holding a pixel update
   * - 0x044
     - ``BUBBLE_CYCLES``
     - RO
     - bank-conflict bubbles
   * - 0x048
     - ``READOUT_CYCLES``
     - RO
     - length of the last completed readout
   * - 0x04C
     - ``PING_COUNT``
     - RO
     - pings taken by the walker, with or without pixels. Dropped and discarded pings are not counted.
   * - 0x050
     - ``MALFORMED_COUNT``
     - RO
     - malformed-ping events
   * - 0x054
     - ``TILE_COUNT``
     - RO
     - readouts completed
   * - 0x080 + 4r
     - ``COEF[r]``
     - RW
     - bits 15:0, signed height coefficient of row r, in 1/4096 (r = 0 to 31, reset 0)

Register set
~~~~~~~~~~~~

``PITCH``, ``FOOTPRINT``, ``PHASE_RATE``, ``READ_SHIFT`` and ``COEF[0]`` to ``COEF[31]`` form the register set.
Each has a staged copy, which writes change and reads return, and a copy in force, which walks and readouts use.
A write to any of them sets ``STATUS.CHANGED``. Writing ``COMMIT`` clears ``CHANGED`` and sets ``STAGED``.

The first queue entry of a tile (the first after a core reset, after ``RESYNC`` ends, or after an entry whose
``last`` flag is set, dropped pings included) is taken as follows, with the flags as they stand at the start of
the cycle:

- with ``CHANGED`` set, it waits until a commit;
- otherwise, with ``STAGED`` set, the whole staged set becomes the set in force and ``STAGED`` clears;
- otherwise the set in force stays.

The set in force then holds for every ping of the tile and for the tile's readout. A set is therefore written
once and committed once for any number of tiles, or written and committed before each tile; software that
changes the set for each tile writes the next set only after ``STAGED`` has cleared. A commit performed in the
cycle in which a tile's first entry is taken applies to the next tile. After a core reset both copies hold the
reset values and both flags are clear.

Counters are 32 bits, wrap, and are cleared by a core reset and by ``CLEAR``. A ``CLEAR`` in the cycle of an
increment clears the counter. ``READOUT_CYCLES`` and ``TILE_COUNT`` change when a readout ends, in the cycle after
``STATUS.READOUT`` clears.

Register bridge
~~~~~~~~~~~~~~~

Every register lies in the core domain and is reached through the bridge. A transfer (``hsel``, ``hready`` and
``htrans`` NONSEQ or SEQ in the address phase) is answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - response
   * - IDLE or BUSY, or ``hsel`` low
     - OKAY with no wait state
   * - ``hsize`` other than word, ``haddr[1:0]`` not 0, or an address outside the table
     - ERROR, no effect
   * - core domain in reset, as seen by the fabric side
     - ERROR, no effect
   * - otherwise
     - OKAY after the bridge's wait states, with the access performed once

An ERROR takes two cycles (``hreadyout`` low then high, ``hresp`` high in both). The number of wait states of a
bridged access depends on the phase of the two clocks and lies between 3 and 7 ``hclk`` cycles. A bridged access
is answered after at most seven wait states. The bridge is idle for an access whose address phase starts two or
more ``hclk`` cycles after the previous bridged access ended. A read to the idle bridge is answered after at most
four wait states, and a write after at most five. A write to a read-only register is answered OKAY and has no effect. ``hreadyout`` is high during a
fabric reset and whenever no transfer is pending.

The core side performs each bridged access in one ``clk`` cycle, the cycle of the access. With the bridge idle,
its request rises at the ``hclk`` edge that ends the address phase of a read, or one ``hclk`` cycle later for a
write, and the cycle of the access ends at the third rising edge of ``clk`` after that edge. A read returns the
register as it stood at the start of the cycle of the access, every bit from that one cycle, and a write takes
effect at its end.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

A bridged access and a change that the core makes by itself can fall in the same cycle. The outcomes below are
given for the cycle of the access. A tile's first entry is taken in the cycle in which the register set is chosen
for it (see Register set), which with the walker idle and ``RUN`` at 1 is the first cycle in which the entry is
held. The discard of ``RESYNC`` takes each entry in the first cycle in which it is held.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a write to a register of the set at any time
     - changes only the staged copy; the set in force changes only when a tile's first entry is taken
   * - a write to a register of the set in the cycle in which a tile's first entry is taken, or later
     - The tile takes the staged copy as it stood before the write. ``CHANGED`` is then set and ``STAGED``
       clear, so the next tile's first entry waits for a commit.
   * - a write to a register of the set in an earlier cycle
     - ``CHANGED`` is set when the entry is offered, so the entry waits for a commit, and the tile then takes the
       set with the write.
   * - ``COMMIT`` in the cycle in which a tile's first entry is taken, or later
     - The commit applies to the next tile. The tile takes the staged copy, and ``STAGED`` stays set, so the next
       tile's first entry takes the staged copy again.
   * - ``COMMIT`` in an earlier cycle, with ``CHANGED`` clear
     - The tile takes the staged copy and ``STAGED`` clears.
   * - ``RESYNC`` in the cycle in which a tile's first entry is taken
     - The entry is discarded, but its set has been taken: the staged copy becomes the set in force and
       ``STAGED`` clears.
   * - ``RESYNC`` in an earlier cycle
     - The entry is discarded before it is taken, and ``STAGED`` is unchanged.
   * - ``RESYNC`` in a later cycle
     - The entry is walked, and the discard starts with the next entry. If the entry ends its tile, the tile is
       read out and the whole next tile is discarded.
   * - ``RESYNC`` written while ``RESYNC`` is already 1, up to and including the cycle in which the discard takes
       the entry that ends it
     - no effect: the discard still ends at that entry, and ``STATUS.RESYNC`` clears. A ``RESYNC`` one cycle
       later starts a new discard.
   * - ``RESYNC`` while a ping is walked, and while the next ping arrives on the input
     - Pings already taken complete their walks, and pings not yet taken, and pings still arriving, are
       discarded up to the next tile end. The tile after the discard starts from zero.
   * - a write to ``RUN`` while a ping is walked
     - the walk ends normally. ``RUN`` at 0 holds the next ping not yet taken.
   * - ``RESYNC`` or a write to ``RUN`` in the cycle in which a ping other than a tile's first is taken
     - the ping stays taken, and the request acts from the next entry
   * - ``CLEAR`` and a counter increment in one cycle
     - the counter reads 0 afterwards. A ``CLEAR`` one cycle before the increment leaves the counter at 1.
   * - a read in the cycle in which a counter increments or a ``STATUS`` bit changes
     - the value before the change. A read never returns a mixture of two values.
   * - a write to ``STATUS`` or to a counter in the cycle in which the core changes it
     - no effect: the core's change stands
   * - a ping arriving during a readout
     - received into a free half and walked after the readout
   * - ``m_axis_tready`` held low
     - the readout pauses and resumes without loss, and backprojection pauses at the end of the tile
   * - ``s_axis_tvalid`` held low
     - the walker waits for the next complete ping

``CHANGED`` is set by writes and cleared by ``COMMIT`` alone, and ``RUN`` changes only by writes, so the bridge,
which performs one access at a time, never meets itself on them. ``STAGED`` is set by ``COMMIT`` and cleared by
the take, and ``COMMIT`` wins. ``STATUS.RESYNC`` is set by ``RESYNC`` and cleared by the end of the discard, and
the end wins.

Resets
------

Both resets assert asynchronously. ``rst_n`` may be released at any time and is retimed by a two-stage
synchronizer in the core domain. ``hresetn`` is released synchronously to ``hclk``, as AMBA AHB requires: the
AHB-Lite response registers leave reset directly with it, and the rest of the fabric side through a two-stage
synchronizer. With the core out of reset, a transfer whose address phase ends at the first or second rising
edge of ``hclk`` after ``hresetn`` is released is answered with ERROR and has no effect, and one that ends at the
third edge or later is answered as in normal operation.

In test mode each domain's reset comes straight from its port, and ``s_axis_tready`` rises at the first rising
edge of ``clk`` after ``rst_n`` is released.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 4 ``hclk`` + 2 ``clk`` periods
     - Clears the core domain: registers to reset values, counters, held pings, walk and readout. The output
       stream drops ``m_axis_tvalid`` (a beat in progress is lost), ``s_axis_tready`` is low, and bridged
       accesses are answered with ERROR and have no effect. An access in progress when ``rst_n`` is asserted
       is answered with ERROR and has no effect, or with OKAY if the core side performed it before the reset.
       In ``func`` mode ``s_axis_tready`` rises at the third rising edge of ``clk`` after the release, or the
       fourth if the release comes too close to the first. The 512-cycle zeroing of the tile memories runs from
       the release of the core reset synchronizer, two ``clk`` edges after ``rst_n`` rises, and ``STATUS.INIT``
       is set from the reset until it ends. Pings are received but not walked meanwhile. Bridged accesses are
       answered with ERROR for at most six ``hclk`` cycles after the release. The register set returns to its
       reset values in both copies.
   * - ``hresetn`` alone
     - 4 ``hclk`` + 4 ``clk`` periods
     - Clears the AHB-Lite slave and the fabric half of the bridge. A pending write that has reached the core
       before the request fell is performed whole, otherwise not at all. The core domain keeps running.
   * - both
     - the longer of the two
     - Both of the above.

A core reset alone cannot tell from the input stream whether it fell inside a tile. The sample beats of a ping
cut by the reset arrive without a header and are discarded (see Malformed pings). Pings that follow are taken as
a new tile unless software writes ``RESYNC``: the walker then discards every queue entry, held or arriving,
whether or not ``RUN`` is 1, up to and including the next one whose ``last`` flag is set; that tile end makes no
readout, and the next ping starts a tile. Once the discard has ended, the walk pipeline is empty and no readout
runs, the tile memories are zeroed by the same 512-cycle pass as after a core reset, shown by ``STATUS.INIT``, so
that pings walked before ``RESYNC`` never reach a readout. The next ping is walked after that pass.
``PING_COUNT`` does not count discarded pings. After a core reset alone in mid-tile, software writes ``RESYNC``
before it sets ``RUN``, so that the output resumes with the next whole tile. A core reset during a readout ends
the output tile early: ``m_axis_tuser`` marks the first pixel of every tile, and a receiver takes it as the start
of a new tile and drops any tile it has not finished.

No port accepts a transfer while the logic behind it is in reset. The held address, write data and read data
of the bridge are never reset, so the other domain's reset cannot change them while they are sampled. A read
then returns either the old or the new value of every register, never a mixture.
