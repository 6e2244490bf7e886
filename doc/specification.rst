Renderer specification
======================

The renderer turns a stream of aerial-image pixels into an 8-bit signed edge
margin for every pixel. A separable diffusion filter gives the resist signal,
a density map of a provisional print gives the etch loading, and each output
pixel is the resist signal plus the loading term, minus the print threshold.
One renderer serves one sensor swath segment. The block is hardened flat at
1.0 GHz in ASAP7 and has 21 SRAM macros.

The ports, the stream format, the configuration registers and the outcome of
malformed input are given in the interface specification (``interface.rst``).
This document gives the arithmetic, the pipeline, the memories and their
schedules, the latency, and the physical plan.

Arithmetic
----------

Every value below is an unsigned integer unless it is marked signed. Division
by a power of two is a floor (an arithmetic shift for signed values). The
reference model in ``model/renderer_model.py`` follows this section to the bit.
``PRINT_THRESHOLD`` and ``MARGIN_THRESHOLD`` are unsigned 16-bit values.

Indices
~~~~~~~

A swath has ``L`` lines (1 to 65,535) of 512 pixels. ``p[y][x]`` is the 12-bit
input pixel of line ``y`` and column ``x``. Outside the swath a coordinate is
clamped to the nearest edge, so the first line, the last line and the edge
pixels are replicated:

* ``cx(x) = min(max(x, 0), 511)``
* ``cy(y) = min(max(y, 0), L - 1)``

Diffusion
~~~~~~~~~

Both passes use a symmetric 7-tap kernel of four 8-bit coefficients, ``k0`` at
the centre and ``k1`` to ``k3`` on each side (register ``ACROSS_KERNEL``), and
``m0`` to ``m3`` for the along-scan pass (register ``ALONG_KERNEL``).

Across the line, with a 16-bit result ``h``::

    A[y][x] = k0*p[y][x] + sum(j=1..3) kj*(p[y][cx(x-j)] + p[y][cx(x+j)])
    h[y][x] = min(65535, (A[y][x] + 8) >> 4)

Along the scan, with the 16-bit resist signal ``r``::

    V[y][x] = m0*h[y][x] + sum(j=1..3) mj*(h[cy(y-j)][x] + h[cy(y+j)][x])
    r[y][x] = min(65535, (V[y][x] + 128) >> 8)

``A`` fits in 23 bits and ``V`` in 27 bits. With the default kernels, whose
taps add up to 256, ``r`` is about 16 times the pixel value.

Density pyramid
~~~~~~~~~~~~~~~

The provisional print is ``d[y][x] = 1`` where ``r[y][x] >= PRINT_THRESHOLD``,
else 0. Three levels ``k = 1, 2, 3`` at scale ``1/s`` with ``s = 2^k`` hold
exact counts. Level ``k`` has ``N_k`` rows and ``W_k = 512 / s`` columns, with
``N_0 = L``, ``N_k = ceil(N_(k-1) / 2)`` and level 0 being ``d`` itself::

    D_k[Y][X] = D_(k-1)[2Y][2X] + D_(k-1)[2Y][2X+1]
              + D_(k-1)[t][2X]  + D_(k-1)[t][2X+1],   t = min(2Y+1, N_(k-1) - 1)

So when a level has an odd number of rows, the last block of the next level
counts that level's own last row twice. ``D_1`` is 0 to 4 (3 bits), ``D_2`` 0
to 16 (5 bits) and ``D_3`` 0 to 64 (7 bits).

Each level is blurred by its own symmetric 5-tap kernel of 4-bit weights
``w0``, ``w1``, ``w2`` (registers ``LEVEL1_KERNEL`` to ``LEVEL3_KERNEL``),
first along the row and then across rows. Coordinates are clamped to the
level's own edge rows and columns, ``0 .. N_k - 1`` and ``0 .. W_k - 1``::

    H_k[Y][X] = w0*D_k[Y][X] + w1*(D_k[Y][X-1] + D_k[Y][X+1])
                             + w2*(D_k[Y][X-2] + D_k[Y][X+2])
    S_k[Y][X] = w0*H_k[Y][X] + w1*(H_k[Y-1][X] + H_k[Y+1][X])
                             + w2*(H_k[Y-2][X] + H_k[Y+2][X])
    B_k[Y][X] = min(255, (S_k[Y][X] + 2^(q_k - 1)) >> q_k),   q_1 = 2, q_2 = 4, q_3 = 6

``S_3`` fits in 19 bits. With weights that add up to 16, ``B_k`` is the local
print density scaled to 0 .. 256 and clipped at 255.

The edge rule is the same at all four edges of every level: the level's own
edge row or column is replicated. In particular, the rows above the swath at
level ``k`` are copies of ``B_k`` row 0, not densities of replicated image
lines, and no line is fed to the pyramid above the swath.

Upsampling and margin
~~~~~~~~~~~~~~~~~~~~~

Pixel centres are aligned between levels. For level ``k`` and output pixel
``(y, x)``, in units of ``1/(2s)`` of a coarse pixel::

    ty = 2y + 1 - s,   Y0 = floor(ty / 2s),   fy = ty - 2s*Y0
    tx = 2x + 1 - s,   X0 = floor(tx / 2s),   fx = tx - 2s*X0
    R0 = min(max(Y0, 0), N_k - 1),   R1 = min(max(Y0 + 1, 0), N_k - 1)
    C0 = min(max(X0, 0), W_k - 1),   C1 = min(max(X0 + 1, 0), W_k - 1)

    U_k = (2s-fy)*((2s-fx)*B_k[R0][C0] + fx*B_k[R0][C1])
        +     fy *((2s-fx)*B_k[R1][C0] + fx*B_k[R1][C1])

``U_k`` is ``B_k`` interpolated and scaled by ``(2s)^2`` (16, 64 and 256).
The three signed 8-bit loading weights ``a1``, ``a2``, ``a3`` (register
``LOADING_WEIGHTS``) give the loading term and the margin::

    Lsum    = 16*a1*U_1 + 4*a2*U_2 + a3*U_3          (signed, 26 bits)
    loading = Lsum >> 10                             (signed, floor)
    m       = r[y][x] + loading - MARGIN_THRESHOLD   (signed, 18 bits)
    v       = (m + 32) >> 6                          (signed, floor)
    margin  = min(max(v, -128), 127)                 (signed, 8 bits)

A pixel's margin is clipped when ``v`` lies outside -128 .. 127. Respin B0
reports clipping in the status word (see Respin B0 provisions).

Pipeline
--------

Passes and the global enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline works in passes of 128 beats. Pass ``n`` of a swath carries input
line ``n`` into the across-line filter, resist line ``c = n - 3`` out of the
along-scan filter, and margin line ``y = n - 35`` out of the lanes. A swath of
``L`` lines takes passes 0 to ``L + 34``. Passes 0 to ``L - 1`` are driven by
accepted input beats. At the swath end (tag 2 accepted on the last beat of a
line) the input unit stops taking beats and generates drain beats, one per
enabled cycle, until the margin beat that carries tag 2 has entered the output
buffer. Drain beats carry no pixels. Tokens left behind the last margin beat
carry nothing valid and are discarded by the next swath.

Every pipeline register advances on the global enable ``advance``, the inverse
of the registered stall. A cycle with ``advance`` high and no beat is a bubble,
which travels down the pipeline as a beat with its live bit low. Positions
(line and beat counts, bank pointers, delay-store parity) count live beats
only.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per live beat
   * - Input and configuration
     - ``stream_input``, ``config_registers``
     - Registers the beat, checks framing, decodes configuration writes,
       generates drain beats and status requests
   * - Across-line diffusion
     - ``diffusion_across``
     - 7-tap filter over a 12-pixel window, four outputs ``h``; output lags
       the input by one live beat
   * - Line banks
     - ``line_bank_ring``
     - Writes ``h`` of the newest line into one of seven banks, reads the
       other six
   * - Along-scan diffusion
     - ``diffusion_along``
     - Four lane adder trees over six bank reads and the current line
   * - Threshold and density
     - ``density_decimator``
     - Provisional threshold, 2x2 counts, level 1 to 3 counts
   * - Pyramid engine
     - ``pyramid_engine``
     - Density histories, 5-tap blur per level, blurred rows, the
       interpolation windows of each output beat
   * - Delay store
     - ``delay_store``
     - Writes resist line ``c``, reads resist line ``c - 32``
   * - Lanes
     - ``lane_evaluator`` (one per lane)
     - Bilinear upsampling of three levels, loading term, threshold,
       saturation
   * - Output
     - ``stream_output``
     - Output buffer, credit count, stall, status beat

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit takes ``clk`` (the gated or free core clock), ``reset`` (active high,
synchronous, from the unit's own reset replica) and ``advance`` (from the
unit's own stall replica). Every interface below is a registered output.

**Input token** (``stream_input`` to ``diffusion_across``): ``beat_live``,
``beat_drain`` (a drain beat), ``beat_line[16:0]`` (pass ``n``),
``beat_index[6:0]`` (``b``), ``beat_pixels[47:0]``. Sideband, constant from the
swath end until the next swath starts: ``swath_last_line[15:0]`` (``L - 1``) and
``swath_last_known``.

**Pass token** (``diffusion_along`` to ``density_decimator``, ``pyramid_engine``
and ``delay_store``), one per live beat in pass order: ``pass_live``,
``pass_line[16:0]`` (``n``), ``pass_beat[6:0]`` (``b``), ``resist_valid``
(``0 <= n - 3 <= L - 1``), ``resist_data[63:0]`` (``r`` of pixels ``4b`` to
``4b+3`` of line ``n - 3``, pixel ``4b+i`` in bits ``[16i+15:16i]``),
``margin_valid`` (``0 <= n - 35 <= L - 1``). ``pass_line`` is 0 at the first
beat of a swath, which is how every later unit recognises a new swath.

**Evaluation inputs** (``delay_store`` and ``pyramid_engine`` to the lanes).
Both present beat ``b`` of margin line ``y`` in the same cycle, exactly four
enabled cycles after the pass token of pass ``y + 35`` and beat ``b`` left
``diffusion_along``. ``delay_store`` gives ``eval_live``, ``eval_valid``
(``margin_valid`` delayed), ``eval_line[15:0]`` (``y``), ``eval_beat[6:0]``,
``eval_last_line`` (``y = L - 1``) and ``eval_resist[63:0]`` (``r`` of line
``y``). ``pyramid_engine`` gives, for each level, the vertical phase ``fy`` and
two rows of blurred values, ``top`` from row ``R0`` and ``bottom`` from row
``R1``, over a window of columns that covers the four pixels of the beat:

.. list-table::
   :header-rows: 1

   * - Level
     - Phase
     - Window columns (each clamped to ``0 .. W_k - 1``)
     - Signals
   * - 1
     - ``level1_fy[1:0]``
     - ``2b - 1 + i``, ``i = 0..3``
     - ``level1_top[31:0]``, ``level1_bottom[31:0]``
   * - 2
     - ``level2_fy[2:0]``
     - ``b - 1 + i``, ``i = 0..2``
     - ``level2_top[23:0]``, ``level2_bottom[23:0]``
   * - 3
     - ``level3_fy[3:0]``
     - ``floor(b/2) - 1 + i``, ``i = 0..2``
     - ``level3_top[23:0]``, ``level3_bottom[23:0]``

Window entry ``i`` is in bits ``[8i+7:8i]``. Lane ``j`` takes pixel
``x = 4b + j``, computes ``X0`` and ``fx`` for each level, and reads entries
``X0 - first`` and ``X0 + 1 - first``, where ``first`` is the unclamped first
column of the window.

**Margin beat** (lanes to ``stream_output``): ``margin_live``,
``margin_push`` (a valid margin beat), ``margin_data[31:0]`` (margin of pixel
``4b+j`` in bits ``[8j+7:8j]``), ``margin_tag[1:0]`` (1 at ``b = 0``, 2 at
``b = 127`` of line ``L - 1``, else 0, with 1 taking precedence only when
``b = 0``), and the kept clip nets ``lane_clip[3:0]``.

**Status request** (``stream_input`` to ``stream_output``): ``status_push`` and
``status_word[30:0]``, one cycle after the last beat of a packet is accepted.
Bit 31 of the status beat is the reserved saturation bit, which
``stream_output`` takes from a kept tie net (see Respin B0 provisions).

Stall and credits
~~~~~~~~~~~~~~~~~

``stream_output`` holds an output buffer of at least four beats and counts
credits, the free entries less the pushes that can still arrive before a
stall takes effect. One net, ``credit_low`` (A0: no credit remains), feeds both
the stall replicas and the ``in_ready`` register. The stall takes effect one
cycle after the compare, and the credit count allows for that cycle, so the
buffer never overflows. The testbench asserts that the occupancy never exceeds
the depth.

Memories
--------

Every macro is single-ported and sits behind a wrapper, ``sram_128x64`` for
``fakeram7_128x64`` and ``sram_256x128`` for ``fakeram_256x128``. The kit's
model drives ``rd_out`` to X in a cycle that follows no read, so each wrapper
keeps a hold register that captures ``rd_out`` in every cycle that follows a
read, whatever the stall. The wrapper's read data is ``rd_out`` in the cycle
after a read and the hold register otherwise, and the consumer loads it only
when ``advance`` is high. A read is issued only in an enabled cycle. So a word
read before a stall is kept through the stall and used when the stall ends.

Our own models of both macros (``rtl/model/``) behave like the kit's on
``ce_in``, write whole words, and return the old word on a read during a write.

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Contents
   * - Line banks
     - ``fakeram7_128x64``
     - 7
     - One line of ``h`` each, word ``b`` = beat ``b``, pixel ``4b+i`` in bits
       ``[16i+15:16i]``
   * - Pyramid banks
     - ``fakeram7_128x64``
     - 6
     - Density histories and blurred rows (see Pyramid banks)
   * - Delay store
     - ``fakeram_256x128``
     - 8
     - 32 lines of ``r``, two beats a word

Line banks
~~~~~~~~~~

Line ``n`` is written into bank ``n mod 7`` during pass ``n``, at address ``b``
in the cycle that beat ``b`` leaves the across-line filter. In the same cycle
the other six banks are read at address ``b``. During drain passes no bank is
written and all seven are read. The along-scan filter takes tap line
``cy(c + j)`` from bank ``cy(c + j) mod 7``, or from the current line when that
line is ``n`` itself, so rows outside the swath are never read.

Delay store
~~~~~~~~~~~

Resist line ``c`` has slot ``c mod 32``, in bank ``(c mod 32) / 4`` at address
``64*(c mod 4) + b/2``. Beats ``b`` and ``b+1`` (``b`` even) share a word,
beat ``b`` in bits ``[63:0]``. On the live beat with ``b`` even, the bank reads
the word of line ``c - 32``; on the live beat with ``b`` odd, it writes the
word of line ``c``. Both lines have the same slot, so the read always comes
one live beat before the write to the same address. No access is made while
stalled, and no access is made for a line outside the swath.

Pyramid banks
~~~~~~~~~~~~~

The pyramid keeps the exact density counts of each level as a short history of
rows and blurs a level's row only just before the lanes need it, because
blurred rows take 8 bits a value and would not fit for the whole delay. All of
its work is tied to positions, a position being one live pass token (pass
``n``, beat ``b``). Bubbles and stalls therefore only stretch the schedule, and
each bank access below happens in the enabled cycle in which its token has
reached the engine's work stage, three enabled cycles after the pass token.

``density_decimator`` registers the token once and adds two results: the two
pair counts of the beat, ``d[c][4b] + d[c][4b+1]`` and ``d[c][4b+2] +
d[c][4b+3]`` (0 outside the swath). The vertical half of each 2x2 count needs
the row above, which only the banks hold, so ``pyramid_engine`` forms ``D_1``,
``D_2`` and ``D_3`` itself.

.. list-table::
   :header-rows: 1

   * - Signal (``density_decimator`` to ``pyramid_engine``)
     - Meaning
   * - ``density_live``, ``density_line[16:0]``, ``density_beat[6:0]``
     - The pass token, one enabled cycle later
   * - ``density_valid``, ``density_margin_valid``
     - ``resist_valid`` and ``margin_valid`` of a live token
   * - ``density_pairs[3:0]``
     - Pair count of level-1 column ``2b`` in bits ``[1:0]``, of ``2b+1`` in
       ``[3:2]``

Widths and word layouts
^^^^^^^^^^^^^^^^^^^^^^^

A history row of level ``k`` lives in slot ``Y mod 18``, ``Y mod 10`` or
``Y mod 6`` (``k`` = 1, 2, 3). Even slots are in the even bank of the level and
odd slots in the odd one, at address ``13 * (slot / 2) + w`` (level 3 adds 65).
A blurred row ``R`` of level ``k`` lives in slot ``R mod 3``. Unused bits and
the count fields past the last column are written as 0.

.. list-table::
   :header-rows: 1

   * - Bank
     - Contents
     - Word ``w``
     - Words used
   * - ``u_bank_density1_even``, ``u_bank_density1_odd``
     - ``D_1``, 9 rows each, 13 words a row
     - 20 counts of 3 bits, column ``20w + i`` in bits ``[3i+2:3i]``
     - 0 to 116
   * - ``u_bank_density23_even``, ``u_bank_density23_odd``
     - ``D_2``, 5 rows each, at 0 to 64; ``D_3``, 3 rows each, at 65 to 103
     - ``D_2``: 10 counts of 5 bits, column ``10w + i`` in ``[5i+4:5i]``;
       ``D_3``: 5 counts of 7 bits, column ``5w + i`` in ``[7i+6:7i]``
     - 0 to 103
   * - ``u_bank_blur1``
     - ``B_1``, 3 rows of 32 words at ``32 * slot``
     - 8 values of 8 bits, column ``8w + i`` in ``[8i+7:8i]``
     - 0 to 95
   * - ``u_bank_blur23``
     - ``B_2``, 3 rows of 16 words at ``16 * slot``; ``B_3``, 3 rows of 8 words
       at ``48 + 8 * slot``
     - As ``u_bank_blur1``
     - 0 to 71

One word of each history level covers the same ten beats, beats ``10w`` to
``10w + 9`` (a frame, the last one being beats 120 to 127). Inside the engine
the sums are wider: across rows ``V`` fits in ``c + 6`` bits and the blur sum
in ``c + 12`` bits, with ``c`` = 3 at level 1 and 7 at levels 2 and 3. The
engine sums across rows first and along the row second, which with exact
integer arithmetic gives ``S_k`` itself.

Histories and blur jobs
^^^^^^^^^^^^^^^^^^^^^^^

Resist line ``c`` arrives in pass ``c + 3``. An even line writes its pair
counts into a new level-1 row as a partial row, and the odd line below adds
its own and completes the row. A line with ``c mod 4 = 3`` then also completes
a level-2 row from two level-1 rows, and a line with ``c mod 8 = 7`` a level-3
row. The last line of the swath completes every level at once, and a level
whose last row has no partner doubles its own row. All of this happens in the
same pass, frame by frame, a few positions after each frame (see the schedule).

Each blurred row is computed by a job that streams the five clamped history
rows one column a position through a 5-tap blur and writes the results eight
columns a word. Level 1 has its own blur. Levels 2 and 3 share one, which runs
every other position for level 3.

.. list-table::
   :header-rows: 1

   * - Level
     - Last density row needed is complete
     - Job for blurred row ``R``
     - Row first read
     - Slots needed
   * - 1
     - pass ``2R + 8``
     - passes ``2R + 32`` and ``2R + 33``, last word in ``2R + 34``
     - pass ``2R + 34``
     - 18 density, 3 blurred
   * - 2
     - pass ``4R + 14``
     - pass ``4R + 32``, last word in ``4R + 33``
     - pass ``4R + 33``
     - 10 density, 3 blurred
   * - 3
     - pass ``8R + 26``
     - pass ``8R + 30``, last word in ``8R + 31``
     - pass ``8R + 31``
     - 6 density, 3 blurred

A job runs only for ``R <= N_k - 1``, and a row index outside ``0 .. N_k - 1``
is clamped before its slot is looked up, so no row outside the swath is read.
Level 3 is the deepest: from the pass that completes its last density row to
the pass that first reads the blurred row, the engine takes five passes, which
is what the 32-line delay store leaves after the 27 lines of lookahead. The
windows of margin line ``y`` leave the engine in pass ``y + 35``, four enabled
cycles after the pass token: one register in ``density_decimator``, a plan
stage that registers the bank requests, the work stage, and the output
register.

Access schedule
^^^^^^^^^^^^^^^

Each bank makes at most one access a position. The blur jobs count positions
``u``: for level 1, ``u = (128 * (n mod 2) + b - 2) mod 256``, starting at beat
2 of the job's first pass; for levels 2 and 3, ``u = b - 5`` in the job's pass
and ``u = b + 123`` in the next. Row ``j`` (``R - 2 + j``, clamped) of a job is
read at ``u = 20w + j`` (level 1) or ``u = 10w + j`` (levels 2 and 3), for its
words ``w`` = 0 to 12. The windows read the next word of the bottom row ``R1``
and then of the top row ``R0`` before the current word is used up. At the end
of a line they read the first word of the next line instead.

.. list-table::
   :header-rows: 1

   * - Bank
     - Beats ``b``
     - Access
   * - Level-1 history, bank of row ``c / 2``
     - ``b mod 10 = 9`` and ``b = 127``, odd ``c``
     - Read of the partial row, word of the frame just ended
   * - Level-1 history, the other bank
     - ``b mod 10 = 0``, when the frame completes a level-2 row from two rows
     - Read of the row above, word of the frame before
   * - Level-1 history, bank of row ``c / 2``
     - ``b mod 10 = 1``
     - Write of the level-1 word of the frame before
   * - Level-1 history, bank of the row read
     - ``b mod 20`` in 2 to 6 (``n`` even), 14 to 18 (``n`` odd)
     - Level-1 blur job reads
   * - Level-2/3 history, bank of row ``c / 4``
     - ``b mod 10 = 2``
     - Write of the level-2 word
   * - Level-2/3 history, the other bank
     - ``b mod 10 = 2``, when the frame completes a level-3 row from two rows
     - Read of the level-2 row above
   * - Level-2/3 history, bank of row ``c / 8``
     - ``b mod 10 = 4``
     - Write of the level-3 word
   * - Level-2/3 history, bank of the row read
     - ``b mod 10`` in 5 to 9, and beats 0 and 1 of the pass after the job
     - Level-2 or level-3 blur job reads
   * - ``u_bank_blur1``
     - ``b mod 4 = 1``, ``b mod 4 = 2``
     - Window reads of ``R1`` and ``R0``
   * - ``u_bank_blur1``
     - ``b mod 8 = 4``
     - Write of a blurred level-1 word
   * - ``u_bank_blur23``
     - ``b mod 8 = 5``, ``b mod 8 = 6``
     - Level-2 window reads of ``R1`` and ``R0``
   * - ``u_bank_blur23``
     - ``b mod 16 = 9``, ``b mod 16 = 10``
     - Level-3 window reads of ``R1`` and ``R0``
   * - ``u_bank_blur23``
     - ``b mod 8 = 7`` (level 2), ``b mod 16 = 8`` (level 3)
     - Write of a blurred word

The steps of the last frame of a line (beats 120 to 127) fall in beats 0 to 4
of the next pass. The top window row of levels 1 and 2 takes the first column
of its next word straight from the bank in the last beat of the word, so no
other read of that bank may come between. This is why those reads sit two beats
before the end of the word.

Latency
-------

Input line ``n`` enters the along-scan filter as its newest line, so resist
line ``c = n - 3`` is centred three lines behind. Margin line ``y`` needs
level-``k`` rows up to ``R1 + 2``, which need resist lines up to
``y + 4s - 1 - ceil((s-1)/2)``: 6 lines ahead at level 1, 13 at level 2 and
27 at level 3. Resist line ``y + 27`` needs input line ``y + 30``. The delay store holds 32 lines, which leaves 5 line times at level 3
for the pyramid to finish the blurred row. A pixel of input line ``y`` at beat
``b`` is therefore emitted in pass ``y + 35``, at the same beat, plus the
pipeline depth ``P`` of a few cycles:
``latency = 35 * 128 + P`` cycles, under 36 line times (4,608 cycles) while
``P < 128``, without back-pressure and with a continuous input stream.

Clocks, resets and test
-----------------------

``core_clk`` and ``scan_clk`` meet in one clock mux (``clock_mux``), selected by
``test_mode``. Clock gates (``clock_gate``, the kit's ICG cell, test enable on
``scan_en``) stand on the pyramid engine, on the delay-store control and on the
configuration registers. Every gate is open while reset is active.

``rst_n`` is sampled by a port register, which drives one reset replica per
region; the replicas drive the synchronous resets. The ``in_ready`` and
``out_valid`` registers also take ``rst_n`` directly, so that they clear at the
first edge that samples it low. Only control state is reset. Data registers
are qualified by reset valid bits.

Every flop is a scan flop (SDFHx1) in 16 chains stitched by location.

Respin B0 provisions
--------------------

* ``credit_low`` is one net, computed in ``stream_output`` and kept, that feeds
  the stall replicas and the ``in_ready`` register. B0 changes it from no
  credit to fewer than two credits.
* Saturation is a pipeline stage of its own in each lane. Its clip net
  (``lane_clip[j]``) is computed from a register output early in the cycle and
  kept, qualified by the beat's valid bit.
* Bit 31 of the status word enters the output buffer's shared write-data input
  from a kept net driven by a tie cell. B0 drives it from a sticky flag that is
  set when any lane clips on a valid beat and is cleared by the next
  configuration packet, whose status beat carries it.
* The credit-compare net and the clip nets keep at least 150 ps of setup slack
  in A0, and a spare group lies within 30 um of each.
