Renderer interface
==================

The renderer takes aerial-image pixels on a valid/ready input stream and gives
edge margins and status beats on a valid/ready output stream. Both streams are
timed by ``core_clk``. A transfer happens at a rising edge of ``core_clk`` where
valid and ready are both high. A beat that has not been taken may be withdrawn
or changed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south, at the southwest corner
     - Core clock, 1.0 GHz (1.1 GHz in the speed grade)
   * - ``scan_clk``
     - in
     - 1
     - south, at the southwest corner
     - Test clock, 100 MHz, asynchronous to ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset, active low, synchronous to ``core_clk``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1 each
     - west
     - Input handshake
   * - ``in_data``
     - in
     - 48
     - west
     - Four pixels, or a configuration write
   * - ``in_tag``
     - in
     - 2
     - west
     - Beat kind
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1 each
     - east
     - Output handshake
   * - ``out_data``
     - out
     - 32
     - east
     - Four margins, or a status word
   * - ``out_tag``
     - out
     - 2
     - east
     - Beat kind
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - Scan shift enable and test clock select, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - Scan chains

Every output comes straight from a register. Every input reaches registers
next to its pin through at most a few gates. ``out_ready`` steers the east port
registers, the read pointer of the output buffer and the unload register of
the credit count. ``in_valid`` and ``in_tag`` also feed the ``in_ready``
register, and ``rst_n`` also clears ``in_ready`` and the east port registers
directly. In functional mode each data port has 450 ps of input delay or
500 ps of output delay against ``core_clk``, counted from the mean clock
arrival at the registers (see Renderer integration notes).

Input stream
------------

.. list-table::
   :header-rows: 1

   * - ``in_tag``
     - Beat
     - ``in_data``
   * - 0
     - Pixel beat
     - Pixels ``4k`` to ``4k+3`` of a line, pixel ``4k+i`` in bits
       ``[12i+11:12i]``
   * - 1
     - First beat of a line
     - As tag 0, with ``k = 0``
   * - 2
     - Last beat of a swath
     - As tag 0, with ``k = 127`` of the swath's last line
   * - 3
     - Configuration beat
     - Register address in ``[47:40]``, last beat of the packet in ``[39]``,
       value in ``[31:0]``. Bits ``[38:32]`` are ignored.

A line is exactly 128 beats. A swath starts with the first pixel beat after
reset, after a swath end, or after a configuration packet, and ends with the
tag-2 beat on the last beat of a line. The block counts beats itself, so a line
always ends after 128 pixel beats whatever the tags say, and a wrong tag is
reported in the next status word (see Malformed input).

A swath holds at most 65,535 lines. The margins of a longer swath are not
defined, but its drain still ends with a tag-2 margin beat, and the block is
whole again after it.

``in_ready`` drops at the edge that takes any tag-2 beat, before the block has
seen whether the beat ends the swath. If it does not, ``in_ready`` stays low
for one more cycle in which the pipeline is not stalled, so a tag-2 beat in
mid-line costs one cycle, also where a stall begins at the edge that takes it.

A configuration packet is a run of tag-3 beats between swaths. Each beat writes
one register as soon as it is accepted. The beat with bit 39 set ends the
packet, and the block answers it with exactly one status beat.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - ``out_tag``
     - Beat
     - ``out_data``
   * - 0
     - Margin beat
     - Signed margins of pixels ``4k`` to ``4k+3``, pixel ``4k+i`` in bits
       ``[8i+7:8i]``
   * - 1
     - First margin beat of a line
     - As tag 0, with ``k = 0``
   * - 2
     - Last margin beat of a swath
     - As tag 0, with ``k = 127`` of the last line
   * - 3
     - Status beat
     - Status word

``out_tag`` and ``out_data`` read 0 whenever ``out_valid`` is low. While
``out_valid`` is high and ``out_ready`` is low, ``out_valid``, ``out_tag`` and
``out_data`` hold their values unless a reset starts. The output holds one
margin line for every input line, in order. A status beat always
follows the last margin beat of the swath before its packet.

Throughput and drain
--------------------

Within a swath the block takes one beat (four pixels) per cycle while
``out_ready`` stays high. The output buffer holds eight beats. When it runs
short of credits (A0: none left, respin B0: fewer than two, see Respin B0),
the whole pipeline stalls, and ``in_ready`` falls at the same edge as the stall
registers rise, so no beat is taken while the pipeline is stalled. With
``out_ready`` high five credits remain, so neither revision stalls.

After the tag-2 beat that ends a swath, ``in_ready`` stays low while the block
drains the swath, until the swath's last margin beat has entered the output
buffer. With ``out_ready`` high, ``in_ready`` is low at the 4,504 edges that
follow the one that took the tag-2 beat, and the next beat can be taken at the
4,505th, the same edge at which the swath's last margin beat is taken. A
configuration packet or the next swath follows. A swath of ``L`` lines thus
takes ``128 L + 4,504`` cycles from its first beat to the next swath's first
beat, which is ``4L / (L + 35.2)`` pixels a cycle, or 3.74 at 512 lines. Swaths
are expected to be thousands of lines long.

The margin of a pixel of input line ``y`` is emitted 35 lines later, at the
same beat of the line. With a continuous input stream and ``out_ready`` high,
each margin beat is taken exactly 4,505 cycles (35 line times and 25 cycles)
after its input beat was accepted. The output holds one margin line for every
input line, in order, and margin line ``y`` belongs to input line ``y``, so the
comparator aligns the margin image to the database image by this fixed
offset. Bubbles on the input and back-pressure on the output lengthen it.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Reset value
   * - 0x00
     - ``ACROSS_KERNEL``
     - ``k0`` [7:0], ``k1`` [15:8], ``k2`` [23:16], ``k3`` [31:24]
     - 0x010E3E66 (102, 62, 14, 1)
   * - 0x01
     - ``ALONG_KERNEL``
     - ``m0`` [7:0], ``m1`` [15:8], ``m2`` [23:16], ``m3`` [31:24]
     - 0x010E3E66
   * - 0x02
     - ``PRINT_THRESHOLD``
     - [15:0]
     - 0x00008000
   * - 0x03
     - ``MARGIN_THRESHOLD``
     - [15:0]
     - 0x00008000
   * - 0x04
     - ``LEVEL1_KERNEL``
     - ``w0`` [3:0], ``w1`` [7:4], ``w2`` [11:8]
     - 0x00000146 (6, 4, 1)
   * - 0x05
     - ``LEVEL2_KERNEL``
     - as ``LEVEL1_KERNEL``
     - 0x00000146
   * - 0x06
     - ``LEVEL3_KERNEL``
     - as ``LEVEL1_KERNEL``
     - 0x00000146
   * - 0x07
     - ``LOADING_WEIGHTS``
     - signed ``a1`` [7:0], ``a2`` [15:8], ``a3`` [23:16]
     - 0x00F8F0E8 (-24, -16, -8)

Bits outside the fields are ignored. The registers cannot be read back. A write
to any other address changes nothing and is reported in the status word.
Writes take effect in the order of their beats, so of two writes to one
register the later one stands. Every value written applies to the whole of the
next swath, because no beat is taken until the margins of the swath before
have been computed.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - [15:0]
     - Packets answered since reset, this one included (wraps at 65,536)
   * - [16]
     - This packet wrote an unknown address
   * - [17]
     - A tag-1 beat arrived at a beat other than the first of a line (short line)
   * - [18]
     - The first beat of a line arrived without tag 1 (long line or missing marker)
   * - [19]
     - A tag-2 beat arrived at a beat other than the last of a line
   * - [20]
     - A configuration beat arrived inside a swath and was discarded
   * - [21]
     - A packet was cut off by a pixel beat before its last beat
   * - [29:22]
     - A0 and B0: 0. Respin B1: the clip count (see Respin B1)
   * - [30]
     - 0
   * - [31]
     - A0: 0. Respins B0 and B1: the saturation flag (see Respin B0)

Bit 16 belongs to one packet. Bits 17 to 21 collect the events of the beats
accepted since the previous status beat, up to and including the last beat of
this packet, and are cleared when a status beat reports them. An event of a
later beat goes into the next status beat. A packet cut off by a pixel beat
reports nothing itself: its unknown addresses are not carried over, only bit
21.

Malformed input
---------------

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Short line (tag 1 before beat 127 of a line has come)
     - The beat is taken as the next beat of the current line. Bit 17 is set.
   * - Long line (a tag-0 beat where a line should start)
     - The beat is taken as beat 0 of the next line. Bit 18 is set.
   * - Swath end in mid-line (tag 2 at a beat other than 127)
     - The beat is taken as a pixel beat and the swath goes on. Bit 19 is set,
       and at beat 0 bit 18 too. ``in_ready`` is low for one unstalled cycle
       after it.
   * - Tag 1 or tag 0 on beat 127
     - The line ends there as counted. A tag-1 beat there sets bit 17.
   * - Tag 2 on beat 127 of a line that the sender meant as a middle line
     - The swath ends there. Later pixel beats start a new swath, with no
       error bit.
   * - Configuration beat inside a swath
     - The beat is accepted and discarded. It writes nothing, counts as no
       pixel beat, and gets no status beat even with bit 39 set. Bit 20 is
       set.
   * - Unknown register address
     - Nothing is written. Bit 16 of the packet's status beat is set.
   * - Packet without a last beat, followed by a pixel beat
     - The packet ends unanswered; its writes stand. The pixel beat starts a
       swath. Bit 21 is set.
   * - Reset in mid-packet
     - The registers return to their reset values and the count to 0. Tag-3
       beats after the reset form a new packet.

Reset
-----

Reset starts at the first rising edge of ``core_clk`` that samples ``rst_n``
low. A beat offered in that cycle is taken from the handshake and discarded,
and a margin or status beat that the output transfers at that edge is
delivered, and the beats queued behind it are dropped.
The same edge clears ``in_ready`` and ``out_valid``. ``rst_n`` must stay low for
at least four edges of ``core_clk``. ``in_ready`` rises again exactly at the
third edge after the first edge that samples ``rst_n`` high, so the first beat
can be taken at the fourth, and ``out_valid`` stays low until a new beat is
ready. Reset clears the configuration registers to their reset values, the
packet count and the error bits, and abandons any swath in progress, including
its margins still in the output buffer.

``scan_clk``, ``scan_en`` and ``test_mode`` take no part in reset. In
functional use ``scan_en`` and ``test_mode`` are held low.

Respin B0
---------

Respin B0 has the same ports, stream formats, configuration registers, reset
and latency as A0, and everything above holds for it too. Two things differ
at the ports: bit 31 of every status word carries a saturation flag, and
``in_ready`` falls one credit earlier while the output is held back.

Saturation flag
~~~~~~~~~~~~~~~

A margin pixel clips when its scaled margin ``v`` lies outside -128 .. 127
(Renderer specification, Upsampling and margin). A margin of exactly 127 or
-128 that needed no clipping does not count, and neither do bubbles, drain
beats or the boundary lines outside the swath, because only valid margin
beats are looked at.

Bit 31 of a status beat is 1 when at least one margin beat that the output
carries between the previous status beat and this one has a clipped pixel in
any lane, and 0 otherwise. After a reset the count starts again, so margin
beats from before the reset never count, even those still queued when it
began. For example, a clipping swath followed by two packets gives status
beats with bit 31 at 1 and then 0.

The flag is a register beside the output buffer, which works as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Flag
     - Status beat
   * - A lane clips a valid beat
     - Set at the end of the first cycle in which the lane's clip net is
       high, which is before that beat enters the output buffer
     -
   * - No clip and no status beat
     - Holds
     -
   * - A status beat enters the output buffer
     - Cleared at the end of that cycle, unless a clip is high in it
     - Bit 31 is the flag's value in that cycle
   * - Reset
     - 0 from the third edge of the reset (counting the first edge that
       samples ``rst_n`` low), and 0 when it ends
     - Queued beats are abandoned (see Reset)

A status beat is written into the buffer with its bit 31 and never changes
there or in the east port registers. Where events meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A clip in the cycle in which the clearing status beat enters the buffer
     - The clip wins. The beat reports the flag as it was, and the clip counts
       toward the next status beat.
   * - A clip while a status beat waits at the port with ``out_ready`` low
     - The waiting beat keeps its bit 31. The clip counts toward the next
       status beat.
   * - A clip during a stall
     - The clip net holds its beat through the stall, and the flag is set at
       the end of the first cycle in which the net is high, whether that cycle
       is stalled or not. The outcome is that of the same beat without the
       stall.
   * - A packet with no swath since the previous status beat or reset
     - Bit 31 is 0.
   * - A packet cut off by a pixel beat, or a configuration beat inside a
       swath
     - No status beat is written, so the flag is not cleared. Clips before
       it go into the next status beat.
   * - Reset with the block idle
     - The first status beat after the reset reports 0 unless a swath after
       the reset clips.
   * - Reset in mid-traffic, after a clip and before its packet's status beat
     - The clip is lost with the queued beats. The first status beat after
       the reset reports 0 unless a swath after the reset clips.
   * - A packet taken at the first edge at which ``in_ready`` is high after a
       reset
     - Bit 31 is 0.
   * - A swath longer than 65,535 lines
     - Its margins, and so bit 31 of the next status beat, are not defined.

The first case cannot be reached from the ports. A status beat comes only
from a packet between swaths. It enters the buffer at the second enabled edge
after the edge that takes the packet's last beat, so at least four cycles
after the last margin beat of the swath before it, whose clips came one cycle
earlier still. The next swath's margins only start to
arrive one latency after its first pixel beat, which follows the packet, and
a stall stops both alike. For the same reason a clip can only meet a waiting
status beat when ``out_ready`` stays low for about one latency after the
status beat reaches the port.

Credits and in_ready
~~~~~~~~~~~~~~~~~~~~

The output buffer and its credit count are those of A0. The count is the
number of free entries less one, with each unload seen one cycle late
(Renderer specification, Stall and credits). B0 stalls the pipeline and drops
``in_ready`` while the count is 1 or less, where A0 waits until it is 0 or
less, because B0's comparator registers its ready.

The table follows a swath in B0 with a margin beat ready in every enabled
cycle. The comparator lowers ``out_ready`` for cycles 0 to 19. Credits and
entries are the values in each cycle, and the east port registers hold one
more beat throughout.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``out_ready``
     - Credits
     - Entries
     - ``in_ready``
     - Beat pushed
   * - before 0
     - 1
     - 5
     - 1
     - 1
     - yes
   * - 0
     - 0
     - 5
     - 1
     - 1
     - yes
   * - 1
     - 0
     - 5
     - 2
     - 1
     - yes
   * - 2
     - 0
     - 4
     - 3
     - 1
     - yes
   * - 3
     - 0
     - 3
     - 4
     - 1
     - yes
   * - 4
     - 0
     - 2
     - 5
     - 1
     - yes
   * - 5
     - 0
     - 1
     - 6
     - 1
     - yes
   * - 6 to 19
     - 0
     - 0
     - 7
     - 0
     - no
   * - 20
     - 1
     - 0
     - 7
     - 0
     - no
   * - 21
     - 1
     - 0
     - 6
     - 0
     - no
   * - 22
     - 1
     - 1
     - 5
     - 0
     - no
   * - 23
     - 1
     - 2
     - 4
     - 0
     - no
   * - 24 on
     - 1
     - 3
     - 3
     - 1
     - yes

The compare sees one credit in cycle 5, so ``in_ready`` and the stall
registers change at the edge that ends it, and the push of that cycle leaves
one entry free. A0 stops one cycle later with the buffer full. Once
``out_ready`` is high again, the count reaches two credits in cycle 23 and
``in_ready`` is high from cycle 24, the fourth cycle after ``out_ready``
rose, in both revisions. No beat is lost or repeated.

With ``out_ready`` high from the start of a swath the count stays at 5 (see
Throughput and drain), so a comparator that registers its ready and keeps it
high never stalls B0, and the throughput stays one pixel per lane per cycle
within a swath. After a stall the count stays at 3, with 3 entries, because
beats then go in and out at the same rate. Each later cycle with ``out_ready``
low takes one more credit, so once the count has fallen to 3, two such cycles
stall B0 where A0 needs three. A stall with a beat pushed in every cycle lasts
at least two cycles, since the push of the cycle in which the compare trips
keeps the count at the threshold. The latency stays the 4,505 cycles of A0, well within the 36
line times allowed.

Speed grade at 1.1 GHz
----------------------

The speed grade ``renderer_1g1`` has B0's ports, stream formats,
configuration registers, reset, credits and status word, and everything
above holds for it cycle for cycle. Only the figures that are times change,
because the core clock runs at 909 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - A0 and B0 (1,000 ps)
     - Speed grade (909 ps)
   * - Line time
     - 128
     - 128 ns
     - 116.4 ns
   * - Latency, continuous stream with ``out_ready`` high
     - 4,505
     - 4.505 us
     - 4.095 us
   * - Latency limit (36 line times)
     - 4,608
     - 4.608 us
     - 4.189 us
   * - ``in_ready`` low after a swath end, ``out_ready`` high
     - 4,504
     - 4.504 us
     - 4.094 us
   * - Throughput within a swath
     - 4 pixels
     - 4.0 Gpixel/s
     - 4.4 Gpixel/s
   * - Shortest reset
     - 4
     - 4 ns
     - 3.64 ns
   * - Input delay budget
     - 
     - 450 ps
     - 450 ps
   * - Output delay budget
     - 
     - 500 ps
     - 500 ps

Counts in cycles stay as they are: the latency and the comparator's offset,
the drain, the credit table, the reset lengths, and the cycle that a tag-2
beat in mid-line costs. The port budgets stay in ps against ``core_clk``,
counted from the mean clock arrival at the registers, so the 91 ps that the
period loses come off the block's side of every port path. ``scan_clk``
stays at 100 MHz.

Compact derivative
------------------

The compact derivative ``renderer_compact`` has B0's ports, stream formats,
configuration registers, reset, credits and status word, and everything
above holds for it cycle for cycle. Its core clock runs at 1,000 ps, so every
figure in time is that of A0 and B0 in the table above, the latency of
4.505 us and the line time of 128 ns included.

Its port timing is also B0's. In functional mode each data port has 450 ps
of input delay or 500 ps of output delay against ``core_clk``, counted from
the mean clock arrival at the registers, with the same driver and load, and
in shift mode 4.0 ns on each side against ``scan_clk``. Only the arrival
itself is the derivative's own, since it has its own clock tree and is not
tied to A0's arrival. The figure that the chip balances against is given in
the integration notes (Renderer integration notes, Compact derivative). The
pins stand on A0's edges in A0's order, at positions of their own.

Low-power derivative
--------------------

The low-power derivative ``renderer_lp`` has B0's ports, stream formats,
configuration registers, reset, credits and status word, and everything
above holds for it cycle for cycle. Its clock gates add no register and
change no value that the ports show, so the latency is exactly 4,505 cycles,
the next beat can be taken at the 4,505th edge after the one that takes a
swath's tag-2 beat with ``out_ready`` high, and ``in_ready`` follows B0's
credit window.
Its core clock runs at 1,000 ps, so every figure in time is that of A0 and
B0 in the speed grade's table above.

Its port timing is B0's too: 450 ps of input delay and 500 ps of output
delay against ``core_clk`` in functional mode, counted from the mean clock
arrival at the registers, with the same driver and load, and 4.0 ns on each
side against ``scan_clk`` in shift mode. It takes A0's place on the chip, so
its LEF equals A0's and its mean clock arrival at the registers stays within
5 ps of A0's at both corners, and the budgets that the chip gave A0's site
hold unchanged (Renderer integration notes, Low-power derivative).

Wide-memory derivative
----------------------

The wide-memory derivative ``renderer_wide`` has B0's ports, stream formats,
configuration registers, reset, credits and status word, and everything
above holds for it cycle for cycle. Its delay store keeps four words of a
line in one SRAM word instead of two, but it reads in the same cycles as
B0's and adds no register stage, so the latency is exactly 4,505 cycles,
the next beat can be taken at the 4,505th edge after the one that takes a
swath's tag-2 beat with ``out_ready`` high, and ``in_ready`` follows B0's
credit window.
Its core clock runs at 1,000 ps, so every figure in time is that of A0 and
B0 in the speed grade's table above.

Its port timing is B0's too: 450 ps of input delay and 500 ps of output
delay against ``core_clk`` in functional mode, counted from the mean clock
arrival at the registers, with the same driver and load, and 4.0 ns on each
side against ``scan_clk`` in shift mode. It takes A0's place on the chip, so
its LEF equals A0's and its mean clock arrival at the registers stays within
5 ps of A0's at both corners, and the budgets that the chip gave A0's site
hold unchanged (Renderer integration notes, Wide-memory derivative).

Respin B1
---------

Respin B1 ``renderer_b1`` has B0's ports, stream formats, configuration
registers, reset, credits, latency and status bit 31. Everything from
Ports to Respin B0 above holds for it cycle for cycle, except that status
bits [29:22] carry the number of clipped margin beats since the previous
status beat.

Clip count
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Respin B1
   * - [21:0]
     - As in A0 (see Status word)
   * - [29:22]
     - Clip count: the number of margin beats with at least one clipped
       pixel among those that the output carries between the previous status
       beat and this one, 0 to 255, held at 255 once it gets there
   * - [30]
     - 0
   * - [31]
     - The saturation flag, as in B0

A margin beat counts when any of its four pixels clipped, in the sense of
the saturation flag, so bubbles, drain beats and the boundary lines outside
the swath never count, and a beat that clips in several lanes counts once.
A beat counts once however long a stall holds it. The count does not wrap,
so 255 means 255 or more. After a reset the count starts again at 0, and
margin beats from before the reset never count, even those still queued
when it began. For example, a swath with ten clipped beats followed by the
first packet after reset gives the status word 0x82800001.

On every status beat, bit 31 is 1 exactly when bits [29:22] are not 0.

The count is a register beside the output buffer, which works as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Count
     - Status beat
   * - A clipped beat moves on from the lanes' saturation stage in an
       enabled cycle
     - Raised by one at the end of the cycle after the beat moves on,
       unless it is 255. No status beat can enter the buffer before then.
     -
   * - A stall while a clipped beat waits in the saturation stage
     - Holds, and the beat counts when it moves on
     -
   * - A status beat enters the output buffer
     - Takes the step of that cycle (0 or 1) at the end of it, so it is
       cleared unless a step is high
     - Bits [29:22] are the count's value in that cycle
   * - Reset
     - 0 from the third edge of the reset (counting the first edge that
       samples ``rst_n`` low), and 0 when it ends
     - Queued beats are abandoned (see Reset)

A status beat is written into the buffer with its count and never changes
there or in the east port registers. Where events meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Bit 31
     - Bits [29:22]
   * - A swath with no clipped beat, then a packet
     - 0
     - 0
   * - A swath with 1, 2 or 254 clipped beats, then a packet
     - 1
     - 1, 2 or 254
   * - A swath with exactly 255 clipped beats, then a packet
     - 1
     - 255
   * - A swath with 256 clipped beats, or several hundred, then a packet
     - 1
     - 255
   * - A swath whose only clipped beat clips in two lanes, then a packet
     - 1
     - 1
   * - The status beat after one that reported 255
     - 1 if a beat has clipped since then
     - Only the clipped beats since that beat
   * - A clipped beat held in the saturation stage through a stall of any
       length, such as ``out_ready`` low for several hundred cycles
     - 1
     - The beat counts once. The outcome is that of the same stream
       without the stall.
   * - Two swaths with no packet between them
     - 1 if either clipped
     - The clipped beats of both, up to 255
   * - A packet with no swath since the previous status beat, such as the
       second of two packets after a clipping swath
     - 0
     - 0
   * - A packet cut off by a pixel beat, or a configuration beat inside a
       swath
     - 1 if a beat clipped before it or after it
     - No status beat is written, so the count is not cleared. The clipped
       beats before it go into the next status beat with those after it,
       up to 255.
   * - A clipped beat queued while a status beat waits at the port with
       ``out_ready`` low
     - The waiting beat keeps its bit 31
     - The waiting beat keeps its count. The clipped beat counts toward the
       next status beat.
   * - Reset in mid-traffic, after clipped beats and before their packet's
       status beat
     - 1 only if a swath after the reset clips
     - Those beats are lost with the queued beats. The first status beat
       after the reset counts only the swaths after it.
   * - The first status beat after reset, with no swath since the reset,
       also for a packet taken at the first edge at which ``in_ready`` is
       high
     - 0
     - 0
   * - A swath taken from the first edge at which ``in_ready`` is high
       after a reset, with its first margin beat clipped
     - 1
     - Every clipped beat of the swath, the first included
   * - A step in the cycle in which the clearing status beat enters the
       buffer
     -
     - The step counts toward the next status beat
   * - A swath longer than 65,535 lines
     - Not defined
     - Not defined

A status beat comes only from a packet between swaths, at least four cycles
after the last margin beat of the swath before it (see Respin B0), and the
count takes a clipped beat one cycle after the beat moves on from the
saturation stage. A step or a clipped beat in the cycle in which a status
beat enters the buffer, or a clipped beat in the cycle before it, therefore
cannot be reached from the ports. The step's case is stated because the
count register is compared as it is, from any state. A clipped beat can
only meet a waiting status beat when ``out_ready`` stays low for about one
latency after the status beat reaches the port.
