Renderer specification
======================

The renderer turns a stream of aerial-image pixels into an 8-bit signed edge
margin for every pixel. A separable diffusion filter gives the resist signal,
a density map of a provisional print gives the etch loading, and each output
pixel is the resist signal plus the loading term, minus the print threshold.
One renderer serves one sensor swath segment, and the inspector's ASIC holds
eight copies. The block is hardened flat at 1.0 GHz in ASAP7 and has 21 SRAM
macros. A speed grade at 1.1 GHz carries the function of respin B0 in a
layout of its own (see Speed grade at 1.1 GHz), a compact derivative
carries it at 1.0 GHz in a smaller outline (see Compact derivative), and a
low-power derivative carries it at 1.0 GHz in A0's outline with gated
macro and register clocks (see Low-power derivative). A wide-memory
derivative carries it at 1.0 GHz in A0's outline with its delay store in
four 256x256 SRAMs (see Wide-memory derivative). Respin B1, a second
metal-only change of the A0 die on B0's layout, also counts the clipped
margin beats in the status word (see Respin B1).

The ports, the stream format, the configuration registers and the outcome of
malformed input are given in the interface specification (Renderer
interface). The pins, clocks, power and hand-off views of the hard macro are
in the integration notes (Renderer integration notes).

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
reports clipping in the status word (see Respin B0), and respin B1 also
counts the clipped beats (see Respin B1).

Pipeline
--------

Passes and the global enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline works in passes of 128 beats. Pass ``n`` of a swath carries input
line ``n`` into the across-line filter, resist line ``c = n - 3`` out of the
along-scan filter, and margin line ``y = n - 35`` out of the lanes. A swath of
``L`` lines takes passes 0 to ``L + 34``. Passes 0 to ``L - 1`` are driven by
accepted input beats. At the swath end (tag 2 accepted on the last beat of a
line) the input unit stops taking beats and makes drain beats, one per enabled
cycle, until ``swath_done`` reports that the margin beat carrying tag 2 has
entered the output buffer. Drain beats carry no pixels.

Every pipeline register advances on the global enable ``advance``, the inverse
of the registered stall. A cycle with ``advance`` high and no beat is a bubble,
which travels down the pipeline as a token with its live bit low. Positions
(line and beat counts, bank pointers, delay-store parity) count live tokens
only. In a continuous stream the pass token of pass ``n``, beat ``b`` is in the
pass-token register 11 enabled cycles after the input token register held that
beat, and the margin beat follows 10 enabled cycles after the pass token (see
Latency).

The pass count is 17 bits wide. After pass 131,071 it goes back to 65,536, not
to 0, and its low 16 bits keep counting. An overlong swath therefore never
looks like a new one to the later units, and its drain still ends.

The drain beats made after the one that carries pass ``L + 34``, beat 127 hold
nothing valid. The across-line filter keeps every token until the next live
one arrives, so the last of these waits in ``diffusion_across`` until the first
beat of the next swath. Every later unit thus sees one live pass token with a
large ``pass_line`` and no valid flag just before the token with
``pass_line = 0``, and must let it pass without effect.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Work per live token
   * - Input and configuration
     - ``stream_input``, ``config_registers``
     - Registers the beat next to the west pins, counts beats into lines,
       checks framing and decodes configuration writes. Makes drain beats
       and status requests, and drives ``in_ready``.
   * - Across-line diffusion
     - ``diffusion_across``, four ``diffusion_lane``
     - 7-tap filter over a ten-pixel window, four outputs ``h``. The output
       lags the input by one live token.
   * - Line banks
     - ``line_bank_ring``
     - Writes ``h`` of the newest line into one of seven banks and reads the
       other six. Clamps the taps to the swath from its own line and drain
       counts, and forms the three symmetric pre-adds of the along-scan kernel.
   * - Along-scan diffusion
     - ``diffusion_along``, four ``diffusion_lane``
     - Products, sums and rounding of the along-scan kernel, giving ``r`` and
       the pass token
   * - Threshold and pair counts
     - ``density_decimator``
     - Provisional print of the four pixels and their two horizontal pair
       counts
   * - Pyramid engine
     - ``pyramid_engine`` with ``pyramid_cascade``, ``pyramid_fine_rows``,
       ``pyramid_coarse_rows``, two ``pyramid_blur`` and three
       ``pyramid_window``
     - Forms ``D_1`` to ``D_3`` with the rows above from its banks, keeps the
       histories, blurs each level's rows and gives the interpolation windows
   * - Delay store
     - ``delay_store``
     - Writes resist line ``c`` and reads resist line ``c - 32``
   * - Lanes
     - ``lane_evaluator`` (one per lane), ``lane_control``
     - Bilinear upsampling of three levels, loading term, threshold and
       saturation. ``lane_control`` carries the valid bit and the tags beside
       the lanes.
   * - Output
     - ``stream_output``
     - Output buffer, credit count, stall compare, east port registers and
       ``swath_done``

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every unit takes ``clk`` (the free core clock or its own gated clock),
``reset`` (active high, synchronous, from its region's reset replica) and
``advance`` (the inverse of its region's stall replica). Every interface below
comes straight from a register, except the kept nets ``credit_low`` and
``lane_clip``, which are formed by a few gates from a register output.

**Input token** (``stream_input`` to ``diffusion_across``): ``beat_live``,
``beat_drain`` (a drain beat), ``beat_line[16:0]`` (pass ``n``),
``beat_index[6:0]`` (``b``) and ``beat_pixels[47:0]``.

**Filtered token** (``diffusion_across`` to ``line_bank_ring``):
``filtered_live``, ``filtered_drain``, ``filtered_line_start`` (``b = 0``),
``filtered_swath_start`` (``n = 0`` and ``b = 0``), ``filtered_line[16:0]``,
``filtered_beat[6:0]`` and ``filtered_data[63:0]`` (``h`` of pixels ``4b`` to
``4b+3`` of line ``n``, pixel ``4b+i`` in bits ``[16i+15:16i]``).

**Pair token** (``line_bank_ring`` to ``diffusion_along``): ``pair_live``,
``pair_line[16:0]``, ``pair_beat[6:0]``, ``pair_resist_valid``,
``pair_margin_valid``, ``pair_center[63:0]`` (``h`` of line ``c``) and the
pre-added taps ``pair_side1`` to ``pair_side3`` (68 bits each). Lane ``i`` of
``pair_sidej`` is ``h[cy(c-j)][4b+i] + h[cy(c+j)][4b+i]`` in bits
``[17i+16:17i]``. The flags are set on a live token with ``0 <= n - 3 <= L - 1``
and ``0 <= n - 35 <= L - 1``. The ring finds the bottom boundary by counting
the drain passes since the swath's last line, so it compares its line only
with the constants 3 and 35 and never reads the swath sideband.

**Pass token** (``diffusion_along`` to ``density_decimator`` and
``delay_store``), one per live token in pass order: ``pass_live``,
``pass_line[16:0]`` (``n``), ``pass_beat[6:0]`` (``b``), ``resist_valid``,
``resist_data[63:0]`` (``r`` of pixels ``4b`` to ``4b+3`` of line ``n - 3``,
pixel ``4b+i`` in bits ``[16i+15:16i]``) and ``margin_valid``. The two flags
are those of the pair token and are 0 on bubbles. ``pass_line`` is 0 at the
first beat of a swath, which is how every later unit recognises a new swath.

**Density token** (``density_decimator`` to ``pyramid_engine``): see Pyramid
banks.

**Swath sideband** (``stream_input`` to ``pyramid_engine`` and
``delay_store``): ``swath_last_line[15:0]`` (the low 16 bits of ``L - 1``) and
``swath_last_known``. Both are set when the stage behind the beat register
sees the tag-2 beat end the swath, and ``swath_last_known`` is cleared by the
first pixel beat of the next swath, while the tail token of the swath before
is still in flight. No unit may therefore use the sideband to decide whether
a token is valid, which only ``resist_valid`` and ``margin_valid`` tell. The
pyramid engine reads the sideband for the last-row rules of its levels, and
the delay store for ``eval_last_line``, which the lanes qualify with the valid
bit.

**Evaluation inputs** (``delay_store`` and ``pyramid_engine`` to the lanes).
Both present beat ``b`` of margin line ``y`` in the same cycle, exactly four
enabled cycles after the pass token of pass ``y + 35`` and beat ``b`` left
``diffusion_along``. ``delay_store`` gives ``eval_live``, ``eval_valid``
(``margin_valid`` delayed), ``eval_line[15:0]`` (``y``), ``eval_beat[6:0]``,
``eval_last_line`` and ``eval_resist[63:0]`` (``r`` of line ``y``).
``eval_last_line`` is ``swath_last_known`` and ``y = swath_last_line``, not
qualified by ``eval_valid``. ``pyramid_engine`` gives, for each level, the
vertical phase ``fy`` and two rows of blurred values, ``top`` from row ``R0``
and ``bottom`` from row ``R1``, over a window of columns that covers the four
pixels of the beat. Outside the margin lines it holds all of them at 0.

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

**Margin beat** (``lane_control`` and the lanes to ``stream_output``):
``margin_push`` (a valid margin beat), ``margin_data[31:0]`` (margin of pixel
``4b+j`` in bits ``[8j+7:8j]``), ``margin_tag[1:0]`` (1 at ``b = 0``, 2 at
``b = 127`` of line ``L - 1``, else 0) and the kept clip nets
``lane_clip[3:0]``. There is no live bit. ``margin_push`` is a register that
holds its value through a stall, so the consumer qualifies it with
``advance``. ``lane_clip[j]`` is high when lane ``j`` clips a valid beat, one
enabled cycle ahead of ``margin_push`` for the same beat.

**Status request** (``stream_input`` to ``stream_output``): ``status_push`` and
``status_word[30:0]``, one enabled cycle after the last beat of a packet is in
the beat register. Bit 31 of the status beat is the reserved saturation bit,
which ``stream_output`` takes from a kept tie net (see Respin B0 provisions).

**Swath done** (``stream_output`` to ``stream_input``): ``swath_done``, high
for one cycle after the margin beat that carries tag 2 has entered the output
buffer.

Stall and credits
~~~~~~~~~~~~~~~~~

``stream_output`` holds an output buffer of eight beats. Margin beats and
status beats share its one write port, and a beat enters it in every cycle in
which ``advance`` is high and ``margin_push`` or ``status_push`` is high. The
two never meet, because a status request only follows a packet, which is
taken only between swaths. The head of the buffer moves into the east port
registers whenever they are empty or their beat is taken. Only these
registers, the read pointer and the register ``unloaded`` see ``out_ready``.

The credit count ``credits`` (4 bits, two's complement) holds the free entries
less one. It starts at 7, falls with each push, and rises with each unload one
cycle late, when ``unloaded`` shows it. The stall compare is one kept net::

    credit_low = credits[3] | (credits[2:0] == 0)        A0: no credit left

It feeds the stall replicas and the ``in_ready`` register, so the pipeline
stops one cycle after the compare rises. The push in that cycle is what the
"less one" allows for, so the count can reach -1 and the buffer never holds
more than eight beats. Assertions in ``stream_output`` check that
``credits + occupancy + unloaded`` is always 7 and that no push meets a full
buffer.

With ``out_ready`` high, a beat pushed in one cycle is unloaded in the next
and counted back one cycle after that. One entry is then occupied and one
unload is pending, so the count settles at depth - 3, which is 5. Respin B0
stalls at fewer than two credits, so full throughput with ``out_ready`` high
needs depth - 3 >= 2. The smallest depth that serves both revisions is
therefore 5, and the buffer has 8.

The stall register is replicated by region. Each copy is a bare kept register
on ``credit_low``, with no reset and no logic in front, so that all copies and
``in_ready`` stay equal and B0 changes them all through the one net.

.. list-table::
   :header-rows: 1

   * - Replica
     - Enables
   * - ``stall_front``
     - ``stream_input``, ``diffusion_across``
   * - ``stall_along``
     - ``line_bank_ring``, ``diffusion_along``
   * - ``stall_pyramid``
     - ``density_decimator``, ``pyramid_engine`` and its clock gate
   * - ``stall_delay``
     - ``delay_store`` and its clock gate
   * - ``stall_lane[j]``
     - ``lane_evaluator`` of lane ``j``
   * - ``stall_output``
     - ``lane_control``, ``stream_output``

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

The ring keeps its own position: the bank of the newest line (one-hot), the
number of lines held above it (up to 6) and the number of drain passes since
the swath's last line (up to 63). Tap ``t``, line ``n - 6 + t`` clamped to the
swath, lies ``min(max(6 - t - p, 0), h)`` lines back from the newest line,
where ``p`` is the drain count and ``h`` the lines held. A read stage registers
the tap selection while the banks are read, and the pair register behind it
takes the wrappers' read data, gathers the seven taps and adds the three pairs
about the centre tap.

Delay store
~~~~~~~~~~~

Resist line ``c`` has slot ``c mod 32``, in bank ``(c mod 32) / 4`` at address
``64*(c mod 4) + b/2``. Beats ``b`` and ``b+1`` (``b`` even) share a word,
beat ``b`` in bits ``[63:0]``. On the live beat with ``b`` even, the bank reads
the word of line ``c - 32``, and on the live beat with ``b`` odd it writes the
word of line ``c``. Both lines have the same slot, so the read always comes
one live beat before the write to the same address, and the odd beat finds its
half of the word in the wrapper's hold register. No access is made for a line
outside the swath.

The store has four stages on the pass token: capture, bank access, half
select and the evaluation outputs. Its control registers run on
``control_clk``, the output of the delay-store clock gate, which ticks only
while ``advance`` or ``reset`` is high, so they need no enable of their own.
The data registers run on the free clock and load on ``advance``. The banks
are enabled by ``advance`` and not ``reset``, so no access is made while
stalled or in reset. ``eval_last_line`` is formed in the half-select stage.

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
``u``. For level 1, ``u = (128 * (n mod 2) + b - 2) mod 256``, starting at beat
2 of the job's first pass. For levels 2 and 3, ``u = b - 5`` in the job's pass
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
``y + 4s - 1 - ceil((s-1)/2)``. That is 6 lines ahead at level 1, 13 at level 2
and 27 at level 3. Resist line ``y + 27`` needs input line ``y + 30``. The delay
store holds 32 lines, which leaves 5 line times at level 3 for the pyramid to
finish the blurred row. A pixel of input line ``y`` at beat ``b`` is therefore
emitted in pass ``y + 35``, at the same beat, and the latency is
``35 * 128 + P`` cycles, with ``P`` the depth of the pipeline.

The table follows one beat through the pipeline in a continuous stream with
``out_ready`` high. Edge 0 is the edge that accepts the beat, and each
register is loaded with the beat at the edge given.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Edge
   * - West port registers
     - ``stream_input``
     - 0
   * - Input token
     - ``stream_input``
     - 1
   * - Held beat
     - ``diffusion_across``
     - 2
   * - Pre-adds (waits for the next live token)
     - ``diffusion_across``
     - 3
   * - Half products, sums, filtered token
     - ``diffusion_lane``
     - 4 to 6
   * - Read stage
     - ``line_bank_ring``
     - 7
   * - Pair token (gather and pre-adds)
     - ``line_bank_ring``
     - 8
   * - Half products, sums, joined sum, pass token
     - ``diffusion_lane``, ``diffusion_along``
     - 9 to 12
   * - Density token, plan, work, window outputs
     - ``density_decimator``, ``pyramid_engine``
     - 13 to 16
   * - Capture, bank access, half select, evaluation outputs
     - ``delay_store``
     - 13 to 16
   * - Horizontal, vertical products, vertical sums, loading products,
       sum, margin
     - ``lane_evaluator``, ``lane_control``
     - 17 to 22
   * - Output buffer entry
     - ``stream_output``
     - 23
   * - East port registers
     - ``stream_output``
     - 24

The margin beat is taken at edge 25, so ``P = 25`` and the latency is
4,480 + 25 = 4,505 cycles, or 35.20 line times, within the 36 line times
(4,608 cycles) allowed. A bubble or a stall adds its cycles. Because the
across-line filter waits for the next live token, a bubble right after beat
``b`` delays beat ``b`` as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Derived
     - Measured (testbench, workload run)
   * - Latency
     - 36 line times
     - 4,505 cycles
     - ``FIGURE latency_line_times 35.1953`` (4,505 cycles)
   * - Throughput within a swath
     - 1 pixel per lane per cycle
     - 1
     - ``FIGURE pixels_per_lane_cycle 1.0000``

Clocks, resets and test
-----------------------

``core_clk`` and ``scan_clk`` meet in one clock mux (``clock_mux``), selected by
``test_mode``. Three clock gates (``clock_gate``, the kit's ICG cell, test enable
on ``scan_en``) give the gated clocks. Every gate is also open while the reset
replica of its region is high, so that the synchronous resets behind it act.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enable
     - Registers
   * - ``pyramid_clk``
     - ``~stall_pyramid``
     - ``density_decimator``, ``pyramid_engine`` and its banks
   * - ``control_clk``
     - ``~stall_delay``
     - Control registers of ``delay_store``
   * - ``config_clk``
     - a configuration write
     - ``config_registers``

``rst_n`` is sampled by ``reset_sample``, which drives five kept reset
replicas. The ``in_ready`` register and the east port registers also take
``rst_n`` directly, so that they clear at the first edge that samples it low.
With ``rst_n`` low for ``N`` edges, every replica is high for ``N`` cycles,
starting one edge after the first low sample. The interface specification
asks for at least four edges. After the release, ``ready_enable`` holds
``in_ready`` low for one cycle more than the replicas, so ``in_ready`` rises
exactly at the third edge after the first edge that samples ``rst_n`` high,
so the first beat can be taken at the fourth.

.. list-table::
   :header-rows: 1

   * - Replica
     - Resets
   * - ``reset_front``
     - ``stream_input``, ``diffusion_across``, ``line_bank_ring``,
       ``diffusion_along``
   * - ``reset_pyramid``
     - ``density_decimator``, ``pyramid_engine``
   * - ``reset_delay``
     - ``delay_store``, ``lane_evaluator``, ``lane_control``
   * - ``reset_output``
     - ``stream_output``
   * - ``reset_config``
     - ``config_registers``

Only control state is reset. Data registers are qualified by live and valid
bits that are reset.

Every flop is a scan flop (SDFHx1) in 16 chains stitched by location after
global placement.

Physical plan
-------------

Outline
~~~~~~~

The outline was fixed at RTL freeze (commit e84b01e) from the frozen
netlist. Its cells take 8,697 um2 with every flop counted as a scan flop,
the spare cells take 2% of the standard-cell area (177 um2), and the 21
macros take 15,931 um2. At 54% this needs 45,935 um2 of core, which at 1.6:1
in whole rows of 0.27 um and sites of 0.054 um gives 628 rows:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 271.296
     - 169.56
     - 46,001
   * - Die (a margin of eight rows, 2.16 um, on every side)
     - 275.616
     - 173.88
     - 47,924

Starting utilization is then 53.92% (54.13% with the tap cells). Signals
route on M1 to M7; M8 and M9 carry only the supplies.

Macros
~~~~~~

Macros stand on the row grid with their M4 pins on tracks, and are never
turned by 90 degrees. Neighbours never abut, because their M4 obstructions
reach their edges. Coordinates are lower-left corners in the final layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Orientation
   * - Line banks 0 to 6
     - x = 2.16 um, y = 149.04 um down to 6.48 um in steps of 23.76 um
       (21.6 um macros 2.16 um apart)
     - MY, pins facing east
   * - Delay store 0 to 7
     - y = 87.48 um, x = 105.57, 122.85, 147.58, 164.86, 189.59, 206.87,
       231.61, 248.89 um: four pairs 0.54 um apart inside, with 8 um pin
       channels between pairs
     - even banks MX, odd banks R180, so each pair's pins face its channels
   * - Pyramid banks (blur1, blur23, density1 even and odd, density23
       even and odd)
     - y = 2.16 um, x = 126.58, 143.86, 168.59, 185.87, 210.60, 227.88 um,
       centred under the delay store
     - R0 and MY by pairs

Pins: ``in_*`` on the west edge, ``out_*`` on the east edge, ``core_clk``,
``scan_clk`` and ``rst_n`` at the southwest corner of the south edge, and
``scan_*`` and ``test_mode`` along the south edge, west of the pyramid banks.
The pins of chains 14 and 15, which the stitcher gives the flops at the east
end, sit east of the pyramid banks, so that those chains do not start with
150 um of wire under the banks.

The read capture of each delay-store pin channel (the wrappers' hold
registers, their read muxes and the inverters behind them) is held in a
placement region 28 um wide right under that channel, sized for 35% density,
so that read data runs down the channel instead of across the macros.

Clock tree
~~~~~~~~~~

The tree is rooted at the clock mux beside the two clock pins. Two kept root
buffers split the sinks at the delay store's west edge: a west branch to the
line banks, the input stage and the diffusion datapath, and an east trunk to
the pyramid, the delay store, the lanes and the output, behind which the
three clock gates sit. The upper levels are routed on M6 and M7 with a
double-spacing rule. The SRAM clock pins come off the tree before it is built
and hang back one stage above their nearest leaf, so that each macro is
clocked a little ahead of the registers that drive it, which keeps hold
buffers off the 2,053 SRAM inputs. Buffers are SLVT: LVT buffers gave 341 to
354 ps of insertion, over the 350 ps limit.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - every row
   * - M5
     - 0.12
     - 5.4
   * - M6
     - 0.288
     - 5.4
   * - M7
     - 0.544
     - 10.8
   * - M8, M9
     - 1.6
     - 5.4

Each macro has M5 straps of its own at a fifth of the core pitch, joined to
its M4 supply stripes and to the core grid's M6. The chip's bumps land on
the block's M9, and the whole 2% static-drop budget belongs to the block.
For the IR check, each rail's bumps are 16 um pads on a 50 um grid, VDD at
(25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um from the die origin, and
each pad feeds every M9 strap of its net under it at three points.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

Every flop is swapped for SDFHx1 after the floorplan and stitched after
global placement, by location, into 16 chains from ``scan_in[i]`` to
``scan_out[i]``; each chain ends in a buffer at its port. SDFHx1 has only
an inverted output, so each flop inverts the shifted value, and the shift
simulation allows for the parity. The clock gates' test enable is
``scan_en``, and ``test_mode`` selects ``scan_clk`` at the clock mux.

Spare groups hold NAND2x1, NOR2x1, INVx1, AO22x1 (with the group's INVx1, the
2:1 mux that ASAP7 lacks), XOR2x1, AOI22x1, two SDFHx1 and a tie cell. They
are placed on a grid after global placement, with more where flops would
otherwise lie farther than 30 um from a group and beside the drivers of the
kept nets (``credit_low`` and the four clip nets). Logic inputs are tied low
and the cells kept; the spare flops take the free core clock on a leaf of
the tree and ``scan_en``, and are stitched into the chains. The flow writes
the spare-cell map (instance, cell, x, y) as a CSV.

Respin B0 provisions
--------------------

* ``credit_low`` is one kept net, formed in ``stream_output`` from the credit
  register, that feeds the stall replicas and the ``in_ready`` register. B0
  changes it from no credit to fewer than two credits,
  ``credits[3] | (credits[2:1] == 0)``.
* Saturation is a pipeline stage of its own in each lane. Its clip net
  (``lane_clip[j]``, the kept net ``clip`` in ``lane_evaluator``) is formed by a
  few gates from the sum register and qualified by that stage's valid bit. It
  has no load in A0.
* Bit 31 of the status word enters the output buffer's shared write-data
  input from a kept net driven by a tie cell (``saturation_flag``). B0 drives it
  from a sticky flag that is set when any ``lane_clip`` is high and cleared by
  the next configuration packet, whose status beat carries it (see Respin
  B0). The flag is written into the buffer with its status beat, so a later
  clear cannot change a beat already queued. B0's spare flop has no reset pin,
  so its clear and reset go into its D logic.
* The credit-compare net and the clip nets must keep at least 150 ps of setup
  slack in A0, and a spare group must lie within 30 um of each.

Respin B0
---------

Respin B0 is a metal-only change of the routed A0 database. It rewires spare
cells and adds, removes, moves or remasters no instance, so the clock tree and
the power grid stay those of A0. Its RTL is the A0 RTL with the two changes
below in ``stream_output``, which also takes ``lane_clip`` from
``lane_control``, and the B0 netlist must be proved equivalent to it. What the
ports show is given in the interface specification (Renderer interface,
Respin B0).

Function
~~~~~~~~

The stall compare becomes fewer than two credits, and a sticky flag takes the
place of the tie at bit 31 of the status word::

    credit_low      = credits[3] | (credits[2:1] == 0)
    any_clip        = lane_clip[0] | lane_clip[1] | lane_clip[2] | lane_clip[3]
    clear           = status_push & advance
    saturation_flag <= ~reset & (any_clip | (saturation_flag & ~clear))

The flag register loads in every cycle, whatever the stall. ``reset`` is the
replica ``reset_output`` and ``advance`` is ``~stall_output``, as for the rest
of ``stream_output``. A clip in the cycle of a clear wins and counts toward the
next packet, and a clip net held high through a stall sets the flag in its
first cycle. Every stall replica and the ``in_ready`` register stay on
``credit_low``, so they all follow the new compare as in A0. In B0 the count never
falls below 0, because the compare trips one credit earlier, so the
``credits[3]`` term never rises there. It is kept so that the compare stays
safe for any count, and a mutant of it shows at no port.

Gates
~~~~~

Each spare group holds NAND2x1, NOR2x1, INVx1, AO22x1, XOR2x1, AOI22x1, two
SDFHx1 and a TIELOx1 that holds every unused input low (see Scan and spare
cells). The AO22x1 with the group's INVx1 stands in for the MUX2 that the
library lacks, and here it serves as an AO22. In the A0 netlist every register
output is the QN pin of an SDFHx1, the inverse of the register's value, so the
inverted operands below come free. A spare gate whose unused inputs stay on
its group's tie cell serves as a smaller gate. An AOI22 with B1 and B2 low is a NAND2, and an AOI22 with A1
joined to A2 and B1 joined to B2 is a NOR2. In the table ``~x`` is the QN net
of register ``x``, and ``stall_output`` and ``reset_output`` are the kept nets
that carry those replicas' true values.

.. list-table::
   :header-rows: 1

   * - Change
     - Output
     - Spare cell
     - Inputs
   * - (a)
     - ``credits[2] | credits[1]``
     - NAND2x1
     - ``~credits[2]``, ``~credits[1]``
   * - (a)
     - ``credit_low``
     - AOI22x1, B1 and B2 on the tie
     - the NAND2, ``~credits[3]``
   * - (b)
     - ``~(clip 0 | clip 1)``
     - NOR2x1
     - ``g_lane[0].u_lane.clip``, ``g_lane[1].u_lane.clip``
   * - (b)
     - ``~(clip 2 | clip 3)``
     - AOI22x1, pairs joined
     - ``g_lane[2].u_lane.clip``, ``g_lane[3].u_lane.clip``
   * - (b)
     - ``any_clip``
     - NAND2x1
     - the two above
   * - (b)
     - ``clear``
     - NOR2x1
     - ``~status_push``, ``stall_output``
   * - (b)
     - ``saturation_flag & ~clear``
     - AOI22x1, pairs joined
     - ``~saturation_flag``, ``clear``
   * - (b)
     - D of the flag
     - AO22x1
     - ``~reset_output`` with ``any_clip``, ``~reset_output`` with the AOI22
   * - (b)
     - ``~saturation_flag``
     - SDFHx1
     - D of the flag
   * - (b)
     - ``u_stream_output.saturation_flag``
     - INVx1
     - ``~saturation_flag``

The A0 driver of ``credit_low`` (an AO21x2 beside the credit registers) is
disconnected from the net and left in place with its output open. The
repeater chain that carries ``credit_low`` to the replicas and to ``in_ready``
stays as it is. The tie ``u_stream_output.u_saturation_tie`` also keeps its
place with its output open. The spare flop keeps its clock leaf (an ungated
leaf of ``core_clk``), its SE and its SI. Its D moves from the tie to the
AO22, and its QN drives the INV and the AOI22 besides the next scan input, so
the chains keep their order and length.

The change takes 2 gates for (a) and 7 gates and one flop for (b), where the
requirements estimate about 10 gates and about 12 gates and one flop. Fewer
serve because A0 was built for the change. QN gives every inverted operand, so
no inverter is needed for the credits, ``status_push``, ``reset_output`` or the
flag. All stall replicas and ``in_ready`` hang on the one kept net, so only its
driver changes. The clip nets come qualified by their stage's valid bit, and
bit 31 already enters the output buffer through the shared write port beside
the status word, so the status beat needs no mux or hold logic of its own.

Spare groups
~~~~~~~~~~~~

The change falls into three parts, and each takes the nearest free group to
the centre of its pins, found by query on the A0 database. A group is free
when the cells that the part needs are unused, that is, when all their inputs
are still on the group's tie. The flag takes a spare flop only if its clock
pin is on an ungated leaf of ``core_clk``, because a flop behind a clock gate
would miss the clips of the cycles in which the gate is off. The script stops
if no such flop is free, and it checks that each group's tie is a TIELOx1.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Pins that set the centre
   * - Credit compare
     - NAND2x1, AOI22x1
     - ``credits[1]`` to ``credits[3]``, the first repeater of ``credit_low``
   * - Clip OR
     - NOR2x1, AOI22x1, NAND2x1
     - The drivers of the four clip nets
   * - Flag
     - NOR2x1, AOI22x1, AO22x1, INVx1, SDFHx1
     - The ``status_push``, ``stall_output`` and ``reset_output`` registers and
       the tie at bit 31

In the A0 layout the four clip drivers lie within about 20 um of one another
and about 70 um west of the flag's other inputs, so the OR is placed by the
lanes and one net crosses to the flag instead of four. A group lies within
about 8 um of each clip driver and of the driver of ``credit_low``. The ECO
script writes the map that it used (part, function, spare instance, cell and
position) beside the A0 spare map.

Timing
~~~~~~

The specification asks for at least 150 ps of setup slack at SS on
``credit_low`` and on the clip nets in A0 (see Respin B0 provisions), and the
ECO script measures both on the A0 database before it edits. The clip nets
have no load in A0, so no path ends through them. For them the script
measures the slow-corner arrival at each clip driver's output and reports what
is left of the cycle for the new gates, the wire to the flag and its setup.
It fails when it finds no arrival. In ``eco-01`` the credit compare kept
+496.7 ps of setup slack at SS in A0 and +410.9 ps in B0, and the clip nets'
latest arrival of 619.3 ps in A0 left +361.8 ps at the flag in B0.

.. list-table::
   :header-rows: 1

   * - Path
     - A0
     - B0
   * - Credit registers to the stall replicas and ``in_ready``
     - AO21x2, then the repeater chain
     - NAND2x1 and AOI22x1 in place of the AO21x2
   * - Clip nets to the flag
     - No load
     - NOR2x1 or AOI22x1, NAND2x1 and AO22x1, and about 70 um of wire
   * - ``status_push`` and ``stall_output`` to the flag
     - None
     - NOR2x1, AOI22x1 and AO22x1
   * - Flag to itself
     - None
     - AOI22x1 and AO22x1
   * - ``reset_output`` to the flag
     - None
     - AO22x1
   * - Flag to bit 31 of the buffer entries
     - Not timed, because the tie starts no path
     - INVx1 ahead of the A0 write-data logic

Each path gains one to four x1 gates and new wires. The B0 database is checked
for setup at SS, hold at FF, and slew, capacitance and fanout, by the sign-off
with the same limits as A0. The x1 gates on long nets (the AOI22 on
``credit_low``, the NAND2 on ``any_clip`` and the INV on bit 31) are the first
to watch for slew.
The path into bit 31 is timed for the first time in B0, and runs through about
six gates and 110 um of wire from the tie's place to the entries. The
shortest path is the single AO22 from ``reset_output`` to the flag, between
two clock leaves, so it is the one to watch for hold. Should it miss, the flag
group's XOR2 with one input on the tie serves as a delay buffer.

Tests
~~~~~

The B0 bench takes its expected beats from the reference model with its B0
switch (``Renderer(respin='B0')``, or ``--respin B0`` on the command line),
which sets bit 31 of a status word when any margin pixel has clipped since
the previous status beat or reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Expected
   * - Credits
     - ``out_ready`` from a register, low for 20 cycles within a swath, then
       toggling 1010
     - ``in_ready`` as in the interface's credit table, through counts 2, 1
       and 0. Every beat arrives once and in order, and the occupancy
       assertions hold.
   * - Lanes
     - Four swaths of a flat image at 1535 with pixel ``200 + j`` of line 1 at
       1528, which clips that pixel alone, in lane ``j``
     - Bit 31 of the next status beat is 1. The flat image alone gives 0.
   * - Flag
     - A clipping swath, a clean swath and two packets, with a cut packet and
       a configuration beat inside the clean swath
     - 1, then 0. Neither the cut packet nor the beat inside the swath clears
       the flag.
   * - Waiting
     - ``out_ready`` low from the status beat's arrival at the port until the
       next swath's first clipping margin beats are queued, about one latency
     - The waiting beat keeps its bit 31, and the next status beat reports 1.
   * - Stalls
     - Stalls of 1 to 3 cycles that hold a clipping beat in the saturation
       stage
     - The beats of the same stream without stalls
   * - Resets
     - Reset alone, and in mid-traffic after a clip and before its packet, at
       the minimum length, each followed by a packet taken at the first edge
       at which ``in_ready`` is high
     - Bit 31 is 0.
   * - No swath
     - A packet first after reset, and two packets back to back
     - Bit 31 is 0 after reset and in the second packet.
   * - A0 runs
     - Every A0 run, with its expected beats from the B0 switch
     - As in A0 but for bit 31. The saturation run expects it high, and so
       do some status beats of the config, malformed and test-clock runs.

A clip in the cycle of a clear cannot be reached from the ports (Renderer
interface, Respin B0), so the equivalence of the B0 netlist with the B0 RTL is
what covers it.

Speed grade at 1.1 GHz
----------------------

The speed grade ``renderer_1g1`` is the renderer for an inspector that scans
faster. It carries the function of respin B0 with the core clock at 1.1 GHz.
Its netlist is synthesized at 909 ps from the B0 RTL (the A0 RTL with B0's
patch) and laid out as a full-layer design of its own by A0's flow and hooks
in A0's outline, so no ECO is involved. The grade must take A0's place on the
chip unchanged. At its ports it therefore behaves as B0 does, and at its pins
it is A0. A0 and B0 rebuild exactly as released whatever the grade needs.

Clock and targets
~~~~~~~~~~~~~~~~~

Every target of this specification holds for the grade, with the core clock
at 909 ps. The table gives what changes and what stays.

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade
     - A0 and B0
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 1,000 ps
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - the same
   * - Uncertainty, setup and hold
     - 30 ps, 8 ps
     - the same
   * - On-chip variation
     - 5% (10% on the SRAM macros)
     - the same
   * - Input and output delay, from the mean clock arrival at the registers
     - 450 ps, 500 ps
     - the same
   * - Insertion delay and skew, registers and macro clock pins
     - at most 350 ps and 80 ps
     - the same
   * - Mean clock arrival at the registers, SS and FF
     - A0's, within 5 ps
     - 280.6 ps and 178.7 ps (A0, ``signoff-02``)
   * - Starting utilization
     - 54%, within the own check's 1%
     - 53.93% (A0)
   * - SLVT share
     - at most 25% of cells
     - 9.08% (A0)
   * - Macro power for the IR drop, 256x128 and 128x64
     - 3.3 mW and 1.65 mW
     - 3 mW and 1.5 mW

The macro powers are the specification's, scaled by 1.1 with the clock. The
port budgets count from the mean clock arrival at the registers as in A0, and
the arrival itself must stay within 5 ps of A0's. The chip balances the
neighbours of every renderer against A0's arrival, and the upstream engine
and the comparator were given their 450 ps and 500 ps against it. A tree that
arrives 30 ps late at FF would pass its own sign-off, but an input that
changes at A0's edge would then miss hold by up to 30 ps on the chip. The
grade's tree is therefore held to A0's arrival, and its root is padded where
it comes out early. Built by A0's hooks, it came out 0.8 ps early at SS and
3.2 ps early at FF, so it has no pad.

Same as B0 at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Every port behaves cycle for cycle as B0's does (Renderer interface, Respin
B0), in particular:

* the latency is exactly 4,505 cycles, the comparator's fixed offset
* the next beat can be taken at the 4,505th edge after the one that takes a
  swath's tag-2 beat, with ``out_ready`` high
* ``in_ready`` follows B0's credit window (stall at fewer than two credits)
* bit 31 of each status beat is B0's saturation flag

No pipeline stage is added. One more register would make the latency 4,506
cycles and move the margin image by one beat against the comparator's offset,
even though it stays well within 36 line times.

Same as A0 at the pins
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps A0's physical plan (see Physical plan):

* the outline, a core of 271.296 x 169.56 um in a die of 275.616 x 173.88 um
* every pin's position, layer and shape, and the order of the buses, with
  both clock pins at the southwest corner
* signals on M1 to M7, and the power grid with its M9 supply pins
* the place and orientation of all 21 macros
* the clock-tree structure, rooted at the corner
* the scan plan (16 chains stitched by location to the same ports) and the
  spare plan

The grade places and stitches its own cells, so its chain order and its spare
cells are its own. The spares serve the grade's own later changes.

The pins need a hook of their own. A0's floorplan script, run on the grade's
netlist, placed 105 of the 125 signal pins elsewhere, because ``place_pins``
orders the bits of a bus by the netlist's connections. After the power grid,
``flow/pins_1g1.tcl`` therefore gives every signal pin the layer and shape it
has in A0's floorplan, and stops on a pin that either netlist lacks. The hook
before the floorplan keeps only the clock mux untouched, since A0's
provisions for the ECO (the kept clip nets and the tie cell of the reserved
status bit) have no object in a netlist that carries B0's function.

Why the clock closes
~~~~~~~~~~~~~~~~~~~~

Taking 91 ps off the period takes 91 ps off every setup slack, because the
uncertainty, the derates and the clock arrivals stay as they are. In A0's
final layout the worst setup path has +72.8 ps at 1,000 ps, so it would have
-18.2 ps at 909 ps, and every path with less than 91 ps of slack at 1,000 ps
fails. The worst paths are the along-scan filter's pre-add and first
coefficient product in one lane (21 and 22 cell levels of full-adder
ripple), and after them the level-3 weight product in the lanes. The five
worst fall short by 2 to 19 ps. That is a gap for synthesis, which has room
in SLVT (A0 uses 9.08% of the 25% allowed), and not for new registers.

Two paths that could worry us keep a wide margin:

* The SRAM read path has 218 ps of access at SS. With the 10% derate of the
  typical-only view that is about 240 ps, which leaves about 640 ps of the
  909 ps for the capture logic after the 30 ps uncertainty.
* B0's stall compare had +410.9 ps of setup slack at 1,000 ps (``eco-01``),
  so it keeps about 320 ps.

Hold at FF does not depend on the period, so hold repair is the same task as
in A0.

The utilization bounds how much the cells may grow. A0's floorplan holds
8,874 um2 of standard cells, spares included, and 15,931 um2 of macros in
46,001 um2 of core. The own check allows up to 55%, which is 25,300 um2, so
the cells may grow by about 495 um2 (5.5%) before it fails. Growth of 10%
from SLVT and upsizing would give 55.9%. Global routing must also still end
without overflow, which A0 reached only with the read-capture regions under
the delay store.

The order of work follows from this. Synthesis at 909 ps comes first, with
SLVT allowed up to the 25% cap, and the worst paths are read there and after
placement. The cell area may grow only by what those paths need. Only where
the timing report shows that a path cannot meet 909 ps by synthesis and
placement does the RTL change, as a patch of the grade's own on top of B0's.
Such a patch moves logic between existing registers and adds none, and it
gets its written reason and a review of its own. In the event synthesis at
909 ps closed every path (``synth-1g1-01``, ``route-1g1-01``), so the grade
has no patch of its own and its registers are B0's exactly.

.. list-table:: Figures of the grade
   :header-rows: 1

   * - Figure
     - Limit
     - Speed grade
     - Run
   * - Cells at synthesis
     - estimate
     - 56,126 (the sign-off's count of standard cells)
     - ``release-1.1``
   * - Setup slack at synthesis, SS
     - no negative slack
     - +2 ps (synthesis's own estimate)
     - ``synth-1g1-01``
   * - SLVT share
     - 25%
     - 10.45%
     - ``release-1.1``
   * - Starting utilization
     - 54%, within 1%
     - 54.20%
     - ``route-1g1-01``
   * - Cells placed
     - estimate
     - 63,357
     - ``release-1.1``
   * - Setup slack, SS, final layout
     - no negative slack
     - +55.3 ps
     - ``release-1.1``
   * - Hold slack, FF, final layout
     - no negative slack
     - +10.4 ps
     - ``release-1.1``
   * - Mean clock arrival at the registers, SS and FF
     - 280.6 ps and 178.7 ps, within 5 ps
     - 279.8 ps, 175.5 ps
     - ``release-1.1``

Sign-off and bench
~~~~~~~~~~~~~~~~~~

The grade is signed off as a level of its own, ``renderer_1g1``
(``signoff/renderer_1g1.toml``), with the grade's locked limits: the clocks
and port budgets above, the scaled macro powers, signals up to M7 and A0's
die area of 47,924 um2 as a goal. The functional mode reads the grade's
constraints at 909 ps, and the shift mode reads A0's. The design file
(``grade/design.json``) names the B0 sources, which make builds from the
frozen RTL and B0's patch.

The bench is the locked testbench with the locked B0 patch applied to a copy,
as for B0, running B0's twelve runs (Respin B0, Tests). The sign-off command
runs each with the core clock at 909 ps. The bench counts in cycles, so its
checks of the drain and the credit windows and its latency figure hold
unchanged. A0's
cases alone would not serve, because the grade's sticky flag sets bit 31 of
status beats that A0 expects at 0.

Compact derivative
------------------

The compact derivative ``renderer_compact`` is the renderer for a version of
the inspector's ASIC that gives each of its eight renderers less area. It
carries the function of respin B0 at 1.0 GHz. Its netlist is synthesized at
1,000 ps from the B0 RTL with A0's constraints, and A0's flow lays it out in
an outline, a floorplan and pin positions of its own, so it is a new hard
macro and not a drop-in for A0. A0, B0 and the speed grade must rebuild
exactly as released, so the derivative's settings, outline and floorplan
stand in files of its own (``flow/*_compact.*``), and its make targets end
in ``-compact``.

Targets
~~~~~~~

Every target of this specification holds for the derivative, A0's clocks,
derates and port budgets included. Only the outline's targets change.

.. list-table::
   :header-rows: 1

   * - Item
     - Compact derivative
     - A0 and B0
   * - Die area
     - at most 40,735 um2 (85% of A0's)
     - 47,924 um2
   * - Outline
     - 1.6:1 core, wider than tall
     - the same
   * - Starting utilization
     - 64%, within the own check's 1%
     - 54%

Outline
~~~~~~~

At the floorplan the derivative's netlist takes 8,696 um2 of cells with
every flop counted as a scan flop, 177 um2 of spare cells (2% of the
standard-cell area) and 15,931 um2 of macros, 24,804 um2 in all. At 64% this
needs 38,756 um2 of core, which at 1.6:1 is 155.64 um tall. Rounded up to
whole rows of 0.27 um that gives 577 rows, and the width at 1.6:1 is then
exactly 4,616 sites of 0.054 um. The margin is A0's, eight rows on every
side.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, 577 rows of 4,616 sites
     - 249.264
     - 155.79
     - 38,833
   * - Die
     - 253.584
     - 160.11
     - 40,601
   * - Die with one row more (578 rows, 4,624 sites)
     - 254.016
     - 160.38
     - 40,739

Starting utilization is then 63.87%, and the die is 84.7% of A0's. One row
more already breaks the ceiling of 40,735 um2, so this is also the largest
core at 1.6:1 that the ceiling allows (Design review, CD-1). A floorplan that
overflows is fixed inside this outline, never by growing it. The outline is
frozen with the first floorplan that routes without overflow, which was
``route-compact-02``, and it stands in the derivative's limits as the goal
``die_area_um2`` of at most 40,735 um2.

Floorplan
~~~~~~~~~

The floorplan follows A0's data flow: line banks at the west edge, the delay
store along the north edge against the east edge, the pyramid banks along
the south edge, the lanes and the output at the east edge. Only the line
banks need a new arrangement. Seven banks of 21.6 um, 2.16 um apart so that
their M4 pins stay on tracks, take 164.16 um, and the core is 155.79 um tall.
They stand in two columns stacked down from the north edge in steps of
23.76 um, banks 0 to 3 against the west edge (x = 2.16 um) and banks 4 to 6
east of them (x = 37.48 um). Both columns are mirrored as in A0, so every
bank's pins face east toward the along-scan datapath. Between the columns
runs a strip of rows 14.58 um wide, with a halo of 2 um on either side.
Each west bank's read capture (202 cells, 35.4 um2) is held in a placement
region against its pins, as high as the bank and 4.6 um wide, so that the
rest of the strip stays free for other cells. A first region over the whole
strip kept every other cell out of it, because the placer keeps cells that
are not in a region's group out of the region, and the spare groups planned
there were pushed across the east column (Design review, CD-9). With the
east column's halo the pair takes about 54 um of the core's width.

Two simpler arrangements fail (Design review, CD-3). Back to back, the west
column's pins face the die edge. Across a shared 8 um pin channel, which
holds no rows, the east column's pins face west and the capture of all seven
banks lands outside the channel, so 448 read nets would cross the east
column on M6, as in the overflow of A0's ``route-01``. With the strip, about
320 nets cross it on M6 (the registered reads of the three west banks level
with it, the write bus, the controls and the input bus), against about 930
free M6 tracks over its 69 um. The input pins came out below the west
column, so in fact the input bus crosses neither column.

The delay store keeps A0's four back-to-back pairs with five 8 um pin
channels, 175.92 um wide and 84 um tall, flipped about x so that clock and
control pins face the middle of the core. It stands at y = 72.36 um from
x = 75.5 um to the east edge, and the six pyramid banks (133.94 um with
their channels) are centred under it on the south edge. The middle strip
between the two rows of macros falls from 63.7 um in A0 to 48.6 um.

As in A0, the read capture of each delay-store pin channel is held in a
placement region 28 um wide right under the channel, which reaches down from
the last row under the store as far as its density asks. We sized these
regions again for the shallower strip. Filled at 0.5, close to the placement
density, they were 5.1 to 10.3 um high, and global routing ended with 8 gcell
edges over capacity, all horizontal, at x = 180 and 208 um and y = 60 to
67 um, right of and inside the capture regions, where the read data leaves
them eastward (``route-compact-01``). At A0's 0.35 they are 7.3 to 14.6 um
high, which leaves about 32 um of the strip under the deepest of them to
the pyramid logic and the lanes, and global routing ends without overflow
(``route-compact-02``). They therefore stay at 0.35 (Design review, CD-5).

The pins are placed by A0's pin constraints, so they keep A0's edges, order
and layers, and their positions follow from the shorter edges (Renderer
integration notes, Compact derivative).

Placement density
~~~~~~~~~~~~~~~~~

Rows stop a halo short of every macro, and the 8 um pin channels hold none,
because a piece of row under 14 um gets no taps. After ``cut_rows`` the rows
cover 17,746 um2, against 25,281 um2 in A0, and the cells with their tap
cells take 8,787 um2 at the floorplan. That is a fill of 0.495, against
0.348 in A0, and the repairs and the clock tree raise it further. A0's
density of 0.40, or the 0.45 that a first estimate of about 21,000 um2 of
rows suggested, would lie below the fill, where the placer stops (Design
review, CD-2). The derivative's own density of 0.55 keeps A0's headroom of
about 0.05 over the fill, so the cells still spread over every row. At
global placement the placer reported a minimum feasible density of 0.562 in
``route-compact-02`` (0.547 in ``route-compact-01``), close to the setting,
so the density cannot go lower. Setup is judged at placement, because a denser target packed
A0's cells into its western half and cost about 100 ps there (``place-01``).
The derivative placed with +59.8 ps of setup slack at SS with an ideal clock
(``route-compact-03``; +38.7 ps in ``route-compact-02``).

Power grid
~~~~~~~~~~

The derivative keeps A0's strap plan and bump model (see Power grid). The
same power in a smaller core reaches the grid through fewer pads,
45 VDD pad contacts on the straps instead of A0's 64, and the rows are 43%
fuller. Together these raise the drop by about 40%, which from A0's 0.97% on
VDD and 1.11% on VSS gives about 1.4% and 1.6%, under the 2% limit. This is
an estimate, and the drop was to be run on the placed database first. The
sign-off's IR check needs routed nets, and on the placed DEF it stopped
with "extraction found no routed net", so the first figure came from the
first routed layout: 1.31% on VDD at line bank 0 and 1.15% on VSS
(``route-compact-02``), below the estimate. The strap pitch over the line
banks is kept.

Hold after routing
~~~~~~~~~~~~~~~~~~

The flow repairs hold with a margin of 10 ps after the clock tree and after
global routing, and no stage after detailed routing repairs it. In
``route-compact-03`` detailed routing left the first flops of two scan
chains, reached from ``scan_in[3]`` and ``scan_in[4]``, with 0.6 ps at FF.
The derivative's final layout therefore comes from an ECO stage on the
routed database (``flow/eco_hold.tcl``), which puts a buffer in front of
every endpoint under the margin, legalizes it with every other cell locked
and routes the touched nets again (Design review, CD-10). It added three
buffers, and hold at FF came back to +10.3 ps at sign-off.

Same as B0 at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Every port behaves cycle for cycle as B0's does (Renderer interface, Respin
B0), in particular:

* the latency is exactly 4,505 cycles, the comparator's fixed offset
* the next beat can be taken at the 4,505th edge after the one that takes a
  swath's tag-2 beat, with ``out_ready`` high
* ``in_ready`` follows B0's credit window (stall at fewer than two credits)
* bit 31 of each status beat is B0's saturation flag

No pipeline stage is added, and the derivative has no RTL change of its own,
so its registers are B0's exactly. The port budgets are A0's, 450 ps in and
500 ps out at 1,000 ps, counted from the mean clock arrival at the
derivative's own registers.

What differs
~~~~~~~~~~~~

The outline, the pin positions, the floorplan and so the LEF are the
derivative's own. Its clock arrival is measured but tied to no reference,
because it is not a drop-in and the chip balances its neighbours against its
own figures. Its spare cells and chain order are its own, by A0's plans. The
netlist carries B0's function, so A0's provisions for the ECO (the kept clip
nets and the tie of status bit 31) have no object in it. The hook before the
floorplan keeps only the clock mux, and the spares' reach is held to
``credit_low``, the one kept net that the derivative has.

.. list-table:: Figures of the derivative
   :header-rows: 1

   * - Figure
     - Limit
     - Compact derivative
     - Run
   * - Die area, starting utilization
     - 40,735 um2, 64% within 1%
     - 40,601 um2, 63.87%
     - ``route-compact-01``
   * - Setup slack at SS at placement (ideal clock) and after routing, hold
       slack at FF after routing and after the hold ECO, by the router's
       timer
     - no negative slack
     - +59.8 ps and +52.1 ps, +0.6 ps and +10.7 ps
     - ``route-compact-03``
   * - Global-route overflow
     - none
     - 0
     - ``route-compact-03``
   * - Cells at synthesis, placed
     - estimate
     - 54,946 at synthesis, 61,446 placed
     - ``release-1.2``
   * - SLVT share
     - 25%
     - 8.28%
     - ``release-1.2``
   * - Setup slack at SS, hold slack at FF, final layout
     - no negative slack
     - +60.6 ps, +10.3 ps
     - ``release-1.2``
   * - Static IR drop, VDD and VSS (estimates)
     - 2%
     - 1.34%, 1.15%
     - ``release-1.2``
   * - Spare cells, farthest flop from a group
     - 2%, 30 um
     - 2.06%, 18.2 um
     - ``release-1.2``

Sign-off and bench
~~~~~~~~~~~~~~~~~~

The derivative is signed off as a level of its own, ``renderer_compact``
(``signoff/renderer_compact.toml``), with A0's limits and a die of at most
40,735 um2 as a goal. Both modes read A0's constraints, and the design file
(``compact/design.json``) names the B0 sources. The bench is the locked
testbench with the locked B0 patch on a copy, running B0's twelve runs
(Respin B0, Tests) at 1,000 ps. The own checks (``make checks-compact``) run
A0's set at a utilization target of 64%, the floorplan check with two
line-bank columns and its bad case, and the equivalence of the final netlist
with the B0 RTL.

Low-power derivative
--------------------

The low-power derivative ``renderer_lp`` is the renderer for a version of
the inspector's ASIC whose eight renderers must fit a lower power budget. It
carries the function of respin B0 at 1.0 GHz in a netlist and layout of its
own, and it takes A0's place on the chip as the speed grade does: A0's
outline, pins and LEF, and a mean clock arrival at the registers within
5 ps of A0's, so that the chip's clock balancing and port timing stay as
they are. Its RTL is B0's with a power patch of its own, which gates the
clock of every delay-store and pyramid bank and of the register groups that
seldom load. ``make lp-sources`` applies the patch (``lp/rtl.patch``, with
the new wrapper ``lp/rtl/sram_128x64_gated.v``) to a copy of B0's sources,
so the released RTL is unchanged. The floorplan, macro placement, power
grid and pins are A0's, the pins placed by the speed grade's hook
(``flow/pins_1g1.tcl``), and the spare groups and chain order are the
derivative's own by A0's plans. Its settings and clock-tree hooks stand in
files of their own (``flow/*_lp.*``), so that A0, B0, the speed grade and
the compact derivative rebuild exactly as released.

Targets
~~~~~~~

Every target of this specification holds for the derivative, with A0's
clocks, derates, port budgets, macro powers and outline. Two are added.

.. list-table::
   :header-rows: 1

   * - Item
     - Low-power derivative
     - A0
   * - Power on the workload (typical corner, the workload's activity, the
       specification's macro powers added)
     - at most 106.0 mW, 20% below A0's
     - 133.1 mW
   * - Mean clock arrival at the registers, func, SS and FF
     - A0's, within 5 ps
     - 280.6 ps and 178.7 ps (``signoff-02``)

Power budget
~~~~~~~~~~~~

Of A0's 133.1 mW, 43.5 mW are the specification's macro powers, which the
sign-off adds to every macro and which no design change moves. Most of what
can move sits in the SRAM models' clock pins. Both models charge 1.345 pJ on
each clock edge whatever ``ce_in`` is, which is 2.69 mW a macro at 1.0 GHz.
A bank whose clock is gated on its own access (``read | write``, the cone
that drives ``ce_in``) saves that in every cycle without an access, so each
bank saves 2.69 mW times its idle share on the workload.

.. list-table::
   :header-rows: 1

   * - Banks
     - Chip enable high on the workload
     - Saving
   * - Delay store, 8
     - 11.85% (banks 0 to 2), 10.66% (banks 3 to 7)
     - 19.1 mW
   * - Pyramid banks, 6
     - 55.5% (blur1), 36.8% (blur23), 20.3% and 18.0% (density1),
       11.5% and 10.0% (density23)
     - 12.0 mW

That leaves 133.1 - 31.2 = 101.9 mW, 4.1 mW under the goal, before any
register is gated. The read-hold registers of those banks load only in the
cycle after a read, and the pyramid engine's window and level-sum registers
load once a word or once a frame, while the engine's own gate is open in all
but one of the workload's 43,216 cycles. By their flop power in A0 and their
share of the clock leaves, gating them saves about 3.3 mW more.

These figures rest on the SRAM model. A compiled SRAM's view charges far
less on an edge with its enable low, so on a real memory the macro gates
save less than shown here, and every power figure in this section is an
estimate.

Clock gates
~~~~~~~~~~~

The derivative has 41 clock gates: B0's three (see Clocks, resets and
test), a gate in front of each of the 14 gated macros, and 24 on register
groups. Every one is the ``clock_gate`` wrapper (ICGx1) with its test enable
on ``scan_en``. In the table, ``step`` is ``advance & work_live`` in
``pyramid_engine``, and the share is that of the workload's cycles in which
the gate is open.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock in
     - Enable
     - Drives
     - Open
   * - ``u_macro_gate`` of each delay-store bank (8)
     - core clock
     - the bank's ``read | write``
     - the macro's clock pin, through its pin buffer
     - 10.7% to 11.9%
   * - ``u_macro_gate`` of each pyramid bank (6)
     - core clock, not ``pyramid_clk``
     - the bank's ``read | write``, which holds ``advance``
     - the macro's clock pin, through its pin buffer
     - 10.0% to 55.5%
   * - ``u_hold_gate`` of each delay-store bank (8)
     - core clock
     - any of the 8 copies of ``read_fresh``
     - ``read_hold``, 128 flops
     - 5.3% to 5.9%
   * - ``u_hold_gate`` of each pyramid bank (6)
     - ``pyramid_clk``
     - any of the 4 copies of ``read_fresh``
     - ``read_hold``, 64 bits (60, 50 and 64 flops kept in the density1,
       density23 and blur banks)
     - 8.4% to 44.4%
   * - ``u_word_gate`` of each window (3)
     - ``pyramid_clk``
     - ``turn``, the step on the last beat of a word
     - ``top_word``, ``bottom_word``, ``top_before``, ``bottom_before``,
       144 flops
     - 24.8%, 12.4% and 6.2% (levels 1 to 3)
   * - ``u_bottom_gate`` of each window (3)
     - ``pyramid_clk``
     - ``step & bottom_load`` (beat phase 2, 6 and 10)
     - ``bottom_next``, 64 flops
     - 24.8%, 12.4% and 6.2%
   * - ``u_top_gate`` of the level-3 window
     - ``pyramid_clk``
     - ``step & top_load`` (beat phase 11)
     - ``top_next``, 64 flops
     - 6.2%
   * - ``u_level1_gate`` to ``u_level3_gate`` in ``pyramid_cascade``
     - ``pyramid_clk``
     - ``step & sum_level1`` to ``step & sum_level3``
     - ``level1_counts`` to ``level3_counts``, 60, 50 and 35 flops
     - 9.0%, 2.3% and 1.1%

Each macro gate's enable is exactly the macro's ``ce_in``, and each
register gate's enable is the load condition that the registers behind it
already test, so no register takes a value that it would not take in B0.
The macro gates sit in the bank wrappers (``sram_256x128`` of the delay
store, ``sram_128x64_gated`` of the pyramid banks). The pyramid banks' gates
take the ungated core clock, so that no macro sits behind two gates in
series, and their enables already hold ``advance``, so one gate serves. The
register gates of the pyramid engine sit behind ``pyramid_clk``.

Two groups stay on their clocks:

* The line banks keep B0's ``sram_128x64`` and the free clock. Their chip
  enable is high in 99.27% of the workload's cycles, so a gate would save
  0.14 mW, and their read paths have the least slack of any macro (+99.4 ps
  at SS in A0, bank 6 ``rd_out[16]`` to ``pair_side1[32]``), which a gate
  stage in front of the pin buffer would take to about -61 ps (Design
  review, LP-3). ``sram_128x64`` serves both kinds of bank, which is why
  the pyramid banks have a gated wrapper of their own.
* The lanes are not gated. Their register groups hold only while the
  pipeline stalls, and on the workload every stall replica is high in 3 of
  43,216 cycles. The lanes' 1,640 flops take 2.58 mW in A0, so a gate on the
  stall would save under a microwatt.

Shift mode and reset
~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` holds every gate open, so every register and every
macro is clocked by ``scan_clk`` on every edge, as in A0. In capture
(``scan_en`` low) the gates follow their enables on ``scan_clk``, as the
functional paths do. A register gate whose test enable missed ``scan_en``
would stop its chain, which the scan shift simulation shows, but a macro
gate stops no chain, so the derivative's scan checks also read the netlist
and trace the SE pin of every clock gate back to ``scan_en`` (Design review,
LP-5).

A gate whose registers have a synchronous reset must be open in that reset.
B0's three gates are, as in A0. No register behind one of the 38 new gates
has a reset: the read-hold, window and level-sum registers are data
registers, and a macro has none. The new gates therefore follow their
enables in reset as well.

A gated macro sees a clock edge exactly in the cycles in which it is
accessed. The delay store makes no access in reset or while stalled, and the
pyramid engine's bank requests are cleared by its reset, so the macros see
no edge there either. Where the kit's model would drive ``rd_out`` to X
after an edge without a read, the gated macro gets no edge and keeps its
last word. Neither value reaches a port, because the wrapper takes
``rd_out`` only in the cycle after a read, which its read flag
(``read_fresh``) marks, and the hold register otherwise.

Clock tree
~~~~~~~~~~

The tree keeps A0's structure: rooted at the clock mux, split by two kept
root buffers into the west branch and the east trunk at the delay store's
west edge, upper levels on M6 and M7 with a double-spacing rule, buffers in
SLVT. A0's hooks would take the gated macro pins off their gates and then
stop on finding no register leaf below them (Design review, LP-2), so the
derivative has hooks of its own (``flow/clock_tree_pre_lp.tcl`` and
``flow/clock_tree_post_lp.tcl``).

Before the tree, every clock gate is swapped to its SLVT cell. With the gates
in RVT the tree came out about 15 ps later at SS than A0's (Design review,
LP-7). The line banks are taken off the clock, as in A0. Each gated macro
keeps its gate, and the gate and a BUFx8 pin buffer are placed at the
macro's clock pin, the buffer as the last stage. An ICGx1 can't drive the
pin itself: into its 25 fF it takes about 190 ps at SS with a slew of about
370 ps, over the library's 320 ps and outside the 9 to 227 ps that the SRAM
model covers. Into the buffer it takes about 42 ps (Design review, LP-1).
The builder then sees each gate with its buffer and macro behind it as a
sink, and balances the macro pin against the registers.

After the tree, the line banks hang back on the tree through their pin
buffers one stage above the feed of their nearest register leaf, as in A0.
Each gate moves one stage up too, so that its macro is clocked a stage ahead
of the registers that drive it, which keeps hold buffers off its inputs (A0's
macro inputs have only 13 to 37 ps of hold at FF). A gate does not hang on
that stage's net itself. The gates of each leaf net hang on a BUFx12f copy
of the stage's buffer, placed beside it and fed from the same net, which
drives those gates alone. Our first attempt hung the gates two stages above
the nearest leaf, straight on the tree's nets: five or six gates' wires of
40 to 90 um then loaded trunk nets, the skew reached 94 ps and the
registers arrived 13 ps later than A0's (Design review, LP-6).

The pyramid banks' gates take the ungated core clock because A0's pyramid
gate output already arrives at 182.1 ps at SS, and a second gate and the pin
buffer behind it would put those pins at 381.6 ps or later, over the 350 ps
cap. A macro gate's enable is its bank's ``ce_in`` cone (the access decode,
``advance`` and reset), timed against the gate's setup at the gate's own
clock, which arrives a stage earlier than the registers'. The worst such
path runs from ``reset_delay`` to the gate of delay-store bank 5, with
+212.1 ps at SS.

.. list-table:: Clock tree of the derivative, func mode (``route-lp-01``)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Insertion delay, registers and macro clock pins
     - 350 ps
     - 322.3 ps
     - 207.0 ps
   * - Skew, registers and macro clock pins
     - 80 ps
     - 73.3 ps
     - 46.4 ps
   * - Mean clock arrival at the registers, against A0's from the same run
     - within 5 ps
     - 0.53 ps later
     - 1.19 ps later

In shift mode the insertion and skew are 321.2 ps and 73.3 ps at SS and
206.3 ps and 46.4 ps at FF, and the registers' mean arrival is 0.44 ps and
1.23 ps later than A0's. The gated macros set the skew, since they are
clocked a stage ahead: the earliest pin at both corners is the clock pin of
pyramid bank ``density23_even``.

Power by group
~~~~~~~~~~~~~~

The table gives the power of each group on the workload at the typical
corner, with the specification's macro powers added as the sign-off adds
them. At placement the clock is ideal, with 29 ps of slew, so the clock
group holds the gates and the clock nets alone. The final figures are those
of the sign-off's extraction, per instance, on each final layout. All of
them are estimates on the SRAM model.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - A0, placed
     - Derivative, placed
     - A0, final
     - Derivative, final
   * - Line banks (7 ``fakeram7_128x64``)
     - 20.01
     - 20.01
     - 19.98
     - 19.99
   * - Delay store (8 ``fakeram_256x128``)
     - 22.67
     - 3.51
     - 22.66
     - 3.50
   * - Pyramid banks (6 ``fakeram7_128x64``)
     - 17.02
     - 4.92
     - 17.01
     - 4.92
   * - Registers
     - 15.46
     - 13.31
     - 15.41
     - 13.25
   * - Combinational cells
     - 8.41
     - 8.39
     - 8.30
     - 8.19
   * - Clock buffers and gates
     - 2.78
     - 2.24
     - 6.20
     - 5.73
   * - Cells and macros
     - 86.34
     - 52.37
     - 89.56
     - 55.58
   * - Specification's macro powers, added
     - 43.50
     - 43.50
     - 43.50
     - 43.50
   * - Total
     - 129.84
     - 95.87
     - 133.06
     - 99.08

On the final layouts the derivative saves 34.0 mW, 25.5% of A0's power.

.. list-table:: What each change gave, final layouts
   :header-rows: 1

   * - Change
     - A0 (mW)
     - Derivative (mW)
     - Saved (mW)
   * - Macro gates of the delay store (estimate 19.1 mW)
     - 22.66
     - 3.50
     - 19.16
   * - Macro gates of the pyramid banks (estimate 12.0 mW)
     - 17.01
     - 4.92
     - 12.09
   * - Read-hold gates, delay store (1,024 flops)
     - 1.18
     - 0.11
     - 1.07
   * - Read-hold gates, pyramid banks (348 flops)
     - 0.43
     - 0.12
     - 0.31
   * - Window and level-sum gates of the pyramid engine (833 flops)
     - 0.98
     - 0.17
     - 0.81
   * - Clock buffers and gates (444 cells in A0, 604 in the derivative)
     - 6.20
     - 5.73
     - 0.47

The macro gates came within 0.1 mW of their budget. The register gates gave
2.19 mW in their flops, and the clock group 0.47 mW net, since the leaves
behind the gates stop with them while the 38 new gates and the copies of
the tree buffers that feed them cost their own power. The line banks, the
lanes, the other registers and the combinational cells stay within 0.05 mW
of A0's.

Same as B0 at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Every port behaves cycle for cycle as B0's does (Renderer interface, Respin
B0). The gates add no register and change no value that a register takes,
so the latency stays exactly 4,505 cycles, the next beat can be taken at the
4,505th edge after the one that takes a swath's tag-2 beat with
``out_ready`` high, ``in_ready`` follows B0's credit window, and bit 31 of
each status beat is B0's saturation flag. The bench runs that show them are
those of the speed grade: ``FIGURE latency_line_times`` of ``workload``, the
drain check in ``workload``, ``config``, ``malformed``, ``lengths``,
``resets``, ``saturation``, ``b0_credits`` and ``b0_flag``, and the credit
windows of ``b0_credits``.

The derivative's final netlist is proved equal to its own RTL
(``make equiv-lp``). Its RTL is shown equal to B0's by the locked
testbench's twelve B0 runs, which check every port in every cycle, and by a
proof against the B0 RTL (``make equiv-lp-b0``) in three parts. The
equivalence check takes one clock gate as the enable of the registers
behind it, but not two in series, and it compares a boxed macro's clock at
its pin, where a gated clock differs from B0's in every cycle without an
access. So the proof is split where those two limits fall:

- The whole design, with the bank wrappers and the pyramid engine as boxes
  on both sides. The gated wrappers' extra pins (``scan_en`` as test enable
  and the ungated clock) are dropped only after the rule has seen each on
  its expected net. This compares the macro and register gates outside the
  pyramid engine and all control.
- Each gated bank wrapper against B0's wrapper, with the macro's model as
  logic. B0's model returns x on an edge without an access, and the proof
  takes that x as the held word, which is one value it may have. The gated
  128x64 wrapper is proved with one clock for its gated and ungated clock
  inputs, which holds because its macro gate only opens while the pyramid
  gate is open.
- The pyramid engine alone, with its banks as boxes, where each register
  gate is the only gate on its clock.

In all four proofs the two sides are proved equivalent, and each proof
fails on a mutant of the derivative's RTL that changes a gate's enable. Two
assumptions above (the one clock of the gated 128x64 wrapper, and the idle x
taken as the held word) are read from the RTL and are not proved by the
tool. Glitches on clocks are not looked for.

.. list-table:: Figures of the derivative
   :header-rows: 1

   * - Figure
     - Limit
     - Low-power derivative
     - Run
   * - Power on the workload (estimate)
     - 106.0 mW
     - 99.08 mW (A0: 133.06 mW)
     - ``route-lp-01``
   * - Static IR drop, VDD and VSS (estimates)
     - 2%
     - 0.97%, 1.05%
     - ``route-lp-01``
   * - Setup slack at SS, hold slack at FF, final layout
     - no negative slack
     - +59.8 ps, +10.0 ps
     - ``route-lp-01``
   * - Worst enable path into a macro gate, SS
     - no negative slack
     - +212.1 ps
     - ``route-lp-01``
   * - Cells placed
     - estimate
     - 61,743
     - ``route-lp-01``
   * - SLVT share
     - 25%
     - 7.67%
     - ``route-lp-01``
   * - Starting utilization
     - 54%, within 1%
     - 53.98%
     - ``route-lp-01``
   * - Spare cells, farthest flop from a group
     - 2%, 30 um
     - 2.05%, 16.6 um
     - ``route-lp-01``

Sign-off and bench
~~~~~~~~~~~~~~~~~~

The derivative is signed off as a level of its own, ``renderer_lp``
(``signoff/renderer_lp.toml``), with A0's limits and the power goal of at
most 106.0 mW. Both modes read A0's constraints, and the design file
(``lp/design.json``) names the derivative's sources, which ``make
lp-sources`` builds. The bench is the locked testbench with the locked B0
patch on a copy, running B0's twelve runs (Respin B0, Tests) at 1,000 ps,
and the sign-off's power comes from the ``workload`` run. The own checks
(``make checks-lp``) run A0's set, with the spares' reach held to
``credit_low``, and add the test-enable query of every clock gate with its
bad case, the clock tree against A0's from the same run, the LEF against
A0's, A0's floorplan and scan targets, and both equivalence checks.

Wide-memory derivative
----------------------

The wide-memory derivative ``renderer_wide`` is the renderer for a version
of the inspector's ASIC whose memory set offers the kit's 256x256 SRAM in
place of the 256x128. It carries the function of respin B0 at 1.0 GHz in a
netlist and layout of its own, and it takes A0's place on the chip as the
speed grade and the low-power derivative do: A0's outline, pins and LEF, and
a mean clock arrival at the registers within 5 ps of A0's. The delay store
moves from eight ``fakeram_256x128`` to four ``fakeram7_256x256``, so the
block has 17 macros instead of 21. Its RTL is B0's with a patch of its own
(``wide/rtl.patch``) that changes ``delay_store`` alone, and a new bank
wrapper ``sram_256x256`` (``wide/rtl/sram_256x256.v``). ``make
wide-sources`` applies both to a copy of B0's sources, so the released RTL
is unchanged and every other module is B0's text. Every target of this
specification holds for the derivative, with A0's clocks, derates, port
budgets and outline.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Contents
   * - Line banks
     - ``fakeram7_128x64``
     - 7
     - As in A0
   * - Pyramid banks
     - ``fakeram7_128x64``
     - 6
     - As in A0
   * - Delay store
     - ``fakeram7_256x256``
     - 4
     - 32 lines of ``r``, four beats a word

The 256x256 has the 256x128's access time (218 ps at SS, plus the 10% derate
of a typical-only view), the same setup and hold tables, the same 25 fF
clock pin and the same 1.345 pJ on each clock edge. The specification's
power for it is 6.0 mW, the 256x128's power per bit, so the block's macro
powers stay 43.5 mW. The four macros take 11,172 um2 against the eight's
11,236 um2.

``sram_256x256`` is ``sram_256x128`` with 256-bit words. Its hold register
takes ``rd_out`` in every cycle that follows a read, whatever the stall, and
its read data is ``rd_out`` in that cycle and the hold register otherwise.
The read flag ``read_fresh`` is kept in 16 copies, one for each 16 bits, so
that every copy drives 16 hold flops and 16 select gates, as in B0's
wrapper. Our model of the macro (``wide/model/fakeram7_256x256.v``) behaves
like the kit's on ``ce_in``, writes whole words, and returns the old word on
a read during a write.

Word layout
~~~~~~~~~~~

Resist line ``c`` has slot ``c mod 32``, in bank ``(c mod 32) / 8`` at
address ``32*(c mod 8) + b/4``. Beats ``b`` to ``b+3`` (``b`` a multiple of
4) share a word, and beat ``b+k`` lies in bits ``[64k+63:64k]``, so pixel
``4(b+k)+i`` is in bits ``[64k+16i+15:64k+16i]``. A line fills 32 words and
a bank holds eight slots. Line ``c - 32``, whose margins the lanes compute
in the same pass, has the same slot and therefore the same addresses.

.. list-table::
   :header-rows: 1

   * - Bank (instance in ``u_delay_store``)
     - Slots
     - Address of beat ``b`` of line ``c``
   * - ``g_bank[0].u_bank``
     - 0 to 7
     - ``32*(c mod 8) + b/4``
   * - ``g_bank[1].u_bank``
     - 8 to 15
     - the same
   * - ``g_bank[2].u_bank``
     - 16 to 23
     - the same
   * - ``g_bank[3].u_bank``
     - 24 to 31
     - the same

Pass ``n`` carries resist line ``c = n - 3``, so the store takes the slot as
the low five bits of ``pass_line`` less 3, the bank as its top two bits, and
the address as its low three bits followed by bits 6 to 2 of the beat.

Access schedule
~~~~~~~~~~~~~~~

The store keeps B0's four stages on the pass token: capture, bank access,
quarter select and the evaluation outputs. Only the bank-access stage
touches a macro, and only in an enabled cycle (``advance`` high, reset low).

- On the live beat with ``b mod 4 = 0`` of a pass whose margin line is in
  the swath (``margin_valid``), the bank of the slot reads the word of line
  ``c - 32``. B0's bank reads beats ``b`` and ``b+1`` in exactly this cycle.
- On the live beat with ``b mod 4 = 3`` of a pass whose resist line is in the
  swath (``resist_valid``), the bank writes the word of line ``c``. The write
  word gathers it over the four beats, each beat loading its quarter as it
  passes from capture to bank access.
- Beats with ``b mod 4`` of 1 or 2 make no access.

Both flags belong to the pass, so they stay the same over its 128 beats, and
the token restarts at beat 0 after a reset. The four-beat gather relies on
this, as B0's two-beat gather does: a flag that changed inside a line would
leave a word with stale quarters.

So at most one bank makes an access in a cycle, and the read of a word
always comes three live beats before the write to the same address. The
quarter-select stage registers a one-hot select of 16 bits, one for each
bank and quarter, and the evaluation register takes the AND-OR of the
sixteen 64-bit words of the wrappers' read data, as B0 takes the OR of its
sixteen half words. A bubble, or a token whose margin line is outside the
swath, selects nothing and leaves ``eval_resist`` as it was.

Beat ``b`` takes its quarter from ``rd_out`` when it reaches the evaluation
register in the cycle after the read, and from the hold register after a
stall. Beats ``b+1`` to ``b+3`` always take theirs from the hold register.
The next read of any bank is that of beat ``b+4``, or of beat 0 of the next
line when ``b = 124``. It is made at the earliest in the cycle in which beat
``b+3`` stands in the quarter-select stage, and its word reaches the wrapper
only after the edge at which beat ``b+3`` takes its quarter. The hold
register is therefore replaced only after beat ``b+3`` has used it, however
many bubbles and stalls come between.

The example runs across a word boundary and a line boundary, with a bubble
after beat 125 and a one-cycle stall right after a read. Line 37 (pass 40,
margin line 5) has slot 5, bank 0, addresses 160 to 191, and line 38 has
slot 6, the same bank, addresses 192 to 223. Each row is one cycle, the
stages give the beat that their registers hold in it, and the last column
gives what ``eval_resist`` takes at the edge that ends the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``advance``
     - Bank access
     - Bank 0
     - Quarter select
     - ``eval_resist`` takes
   * - 0
     - 1
     - 37, beat 124
     - reads 191 (line 5)
     - 37, beat 123
     - bits [255:192] of the hold register
   * - 1
     - 1
     - 37, beat 125
     -
     - 37, beat 124
     - bits [63:0] of ``rd_out``
   * - 2
     - 1
     - bubble
     -
     - 37, beat 125
     - bits [127:64] of the hold register
   * - 3
     - 1
     - 37, beat 126
     -
     - bubble
     - nothing
   * - 4
     - 1
     - 37, beat 127
     - writes 191 (line 37)
     - 37, beat 126
     - bits [191:128] of the hold register
   * - 5
     - 1
     - 38, beat 0
     - reads 192 (line 6)
     - 37, beat 127
     - bits [255:192] of the hold register (still line 5)
   * - 6
     - 0
     - 38, beat 1
     -
     - 38, beat 0
     - nothing, and the hold register takes ``rd_out``
   * - 7
     - 1
     - 38, beat 1
     -
     - 38, beat 0
     - bits [63:0] of the hold register
   * - 8
     - 1
     - 38, beat 2
     -
     - 38, beat 1
     - bits [127:64] of the hold register
   * - 9
     - 1
     - 38, beat 3
     - writes 192 (line 38)
     - 38, beat 2
     - bits [191:128] of the hold register
   * - 10
     - 1
     - 38, beat 4
     - reads 193 (line 6)
     - 38, beat 3
     - bits [255:192] of the hold register

Bank 0 is written in cycle 4 and read in cycle 5, one access in each. The
write of address 191 in cycle 4 does not touch the hold register, which
still holds line 5's word for beat 127. Without the stall, beat 0 of line 38
would take ``rd_out`` in cycle 6.

Reset and drain
~~~~~~~~~~~~~~~

Reset and the swath end act on the store as they do in B0. Reset clears the
live and valid bits of every stage, the read and write requests and the
quarter select, and no bank is accessed while reset is high. The write word,
the hold registers and the macros are data and keep their contents, but
none of it reaches an output. After reset the stream starts again at pass 0,
beat 0, the first write (pass 3) gathers four new beats, and the first read
comes in pass 35 and finds the word written in pass 3 of the same swath. So
a reset in any phase of a word, with the write word partly gathered, leaves
nothing that a later beat reads.

At the swath end the drain passes ``L`` to ``L + 34`` carry resist lines
from ``L - 3`` on. Lines from ``L`` on are outside the swath, so the writes
stop after pass ``L + 2``, and the reads go on to pass ``L + 34`` (margin
line ``L - 1``). The live token with a large ``pass_line`` and no valid flag
that follows the drain makes no access and selects nothing. The next swath
writes from its pass 3 and reads from its pass 35, as after reset, so no
word of an earlier swath is ever read.

Registers
~~~~~~~~~

Only the store's data path widens. Every other register of the store, and
every register outside it, is B0's.

.. list-table::
   :header-rows: 1

   * - Register
     - B0
     - Derivative
   * - Write word (``write_word``)
     - 128
     - 256
   * - Read-hold registers (``read_hold``)
     - 1,024 (8 x 128)
     - 1,024 (4 x 256)
   * - Read flags (``read_fresh``)
     - 64 (8 x 8)
     - 64 (4 x 16)
   * - Bank of the access stage (``access_bank``)
     - 8
     - 4
   * - Read select (``select_half``, ``select_quarter``)
     - 16
     - 16

The read from a macro goes through the wrapper's select and the AND-OR of
16 words into ``eval_resist``, so after the 218 ps access the read path has
the same depth of logic as in B0. The write word is a plain register
whose 256 bits drive the write data of all four banks.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The derivative keeps A0's outline, pins, line-bank column, pyramid banks and
power grid. Each wide macro has its 523 pins on one vertical M4 edge, twice
as dense as the 256x128's, so the store's channels are sized by the nets
they carry. The store stands as two facing pairs, back to back, along the
north edge against the east edge, from x = 104.9 um. In each pair bank 0
(or 2) faces east and bank 1 (or 3) west across a shared channel of
17.5 um, both flipped about x so that their clock pins sit at the bottom.
A channel then carries its two macros' reads and one shared write word and
address, about 782 nets against about 840 usable tracks, and each write bit
drops into two channels instead of four. The store's clock pins stand at
x = 138.11, 155.64, 222.67 and 240.20 um, all east of the core's centre
line at 137.81 um, so 9 of the 17 macro clock pins lie in the east half.
Under each channel a placement region 40 um wide holds its two macros' 512
read-hold registers and read muxes, and a region between the channels holds
the write word.

The clock tree is A0's, with the four store macros' pins on the east trunk
behind A0's BUFx8 pin buffers. After the tree is built, the derivative's
own hook takes out the buffer that the builder puts in front of the west
root alone, so that the registers' mean arrival stays within 5 ps of A0's.
The derivative's constraints are A0's by mode, with the 10% derate of a
typical-only view on the 256x256 macro.

Same as B0 at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Every port behaves cycle for cycle as B0's does (Renderer interface, Respin
B0). The store reads in the same cycles as B0's and adds no stage, so every
``eval_*`` output of ``delay_store`` is B0's in every cycle, the latency
stays exactly 4,505 cycles, the next beat can be taken at the 4,505th edge
after the one that takes a swath's tag-2 beat with ``out_ready`` high, and
``in_ready`` follows B0's credit window. The bench runs that show them are
those of the speed grade, on the locked testbench with the locked B0 patch at
1,000 ps (``FIGURE latency_line_times 35.1953`` and ``FIGURE
pixels_per_lane_cycle 1.0000`` in ``workload``).

Outside the store the derivative's RTL is B0's text, so a proof against the
B0 RTL with the store boxed would compare that text with itself. The store
is compared with B0's directly instead: a module testbench
(``make check-store-wide``) runs both with the macros' models from one
random pass-token stream and compares every ``eval_*`` output in every
cycle, and ``make check-store-wide-fails`` shows it failing on a store with
a wrong quarter select. The final netlist is proved equal to the
derivative's own RTL (``make equiv-wide``).

Respin B1
---------

Respin B1 ``renderer_b1`` is the second metal-only change of the A0 die.
The next version of the defect comparator weighs how much of a swath
clipped, not only whether it did, so B1 counts the clipped margin beats
between status beats and reports the count in status bits [29:22]. B1 is a
script on the routed B0 database (``make eco-b1``), which make rebuilds
exactly, and like B0 it rewires spare cells only. No instance is added,
removed, moved or remastered, and the clock tree, the power grid and every
layer below M1 stay A0's. Its RTL is B0's with a patch of its own
(``b1/rtl.patch``) that changes ``stream_output`` alone, applied to a copy by
``make b1-sources``, and the B1 netlist must be proved equivalent to it.
Every target of this specification holds for B1 with A0's limits. What the
ports show is given in the interface specification (Renderer interface,
Respin B1).

Function
~~~~~~~~

A margin beat counts when at least one of its four pixels clipped (see
Upsampling and margin), so a beat with several clipped lanes counts once.
The count covers the margin beats that the output carries between the
previous status beat and this one, and it stops at 255. In
``stream_output``, beside B0's flag and with B0's ``any_clip`` and ``clear``
(see Respin B0, Function)::

    count_step <= ~reset & any_clip & advance
    clip_count <= reset ? 0 : clear ? {7'd0, count_step}
                : (count_step & clip_count != 255) ? clip_count + 1 : clip_count

Both registers load in every cycle, whatever the stall, and ``reset``
(the replica ``reset_output``) clears them at the same edge as the flag. A
status beat takes ``clip_count`` into bits [29:22] through the shared write
port, so the count goes into the buffer with its beat, and a later clear
never changes a beat already queued. Bit 30 stays on its A0 register, which
loads 0, and bit 31 stays B0's flag with B0's rule.

``lane_clip[j]`` belongs to the beat in the saturation stage, one enabled
cycle ahead of that beat's ``margin_push``, and it stays high while the beat
is stalled. The step therefore takes ``advance``, and a beat counts once, in
the enabled cycle in which it moves on. Counted in every cycle instead, one
clipped beat held behind a long stall would count to 255 by itself. The
flag needs no such care, because setting it twice changes nothing.

The step is a register because ``any_clip`` arrives too late in the cycle
for an 8-bit increment behind it (see Timing below). The count therefore
lags its beat by one cycle. A beat whose clip is taken in enabled cycle
``t`` raises ``count_step`` in cycle ``t + 1``, and the count holds it from
cycle ``t + 2``. In cycle ``t + 1`` the beat itself stands in the margin
register, and it enters the buffer in the first enabled cycle from there. A
status beat never enters the buffer in the same cycle as a margin beat and
always follows the last margin beat of its swath, so it comes in cycle
``t + 2`` at the earliest, and in practice at least four cycles after that
last beat (Renderer interface, Respin B0). No status beat can therefore see
the lag.

The example follows the last margin beat of a swath (beat 127 of its last
line), which is the swath's only clipped beat, through a stall of three
cycles while the output is held back. Beat 126 stands in the margin
register ahead of it. Each row gives the registers' values in one cycle,
and the count and the flag start at 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``advance``
     - Saturation stage
     - ``any_clip``
     - Margin register
     - ``count_step``
     - ``clip_count``
     - Flag
     - Written into the buffer
   * - 0
     - 0
     - beat 127
     - 1
     - beat 126
     - 0
     - 0
     - 0
     -
   * - 1
     - 0
     - beat 127
     - 1
     - beat 126
     - 0
     - 0
     - 1
     -
   * - 2
     - 0
     - beat 127
     - 1
     - beat 126
     - 0
     - 0
     - 1
     -
   * - 3
     - 1
     - beat 127
     - 1
     - beat 126
     - 0
     - 0
     - 1
     - beat 126
   * - 4
     - 1
     - no valid beat
     - 0
     - beat 127
     - 1
     - 0
     - 1
     - beat 127
   * - 5
     - 1
     - no valid beat
     - 0
     - none
     - 0
     - 1
     - 1
     -
   * - 6 and 7
     - 1
     - no valid beat
     - 0
     - none
     - 0
     - 1
     - 1
     -
   * - 8
     - 1
     - no valid beat
     - 0
     - none
     - 0
     - 1
     - 1
     - status beat, bits [29:22] = 1, bit 31 = 1
   * - 9
     - 1
     - no valid beat
     - 0
     - none
     - 0
     - 0
     - 0
     -

The flag is set at the end of cycle 0, the first cycle of the clip, while
the count waits for the enabled cycle 3, in which the beat moves on. A
count that took ``any_clip`` without ``advance`` would step in cycles 1 to
4 and reach 4 in cycle 5. Cycles 1 to 4 are the only ones in which the
flag is 1 with the count at 0, and no status beat can enter the buffer in
them. The status beat of cycle 8 is the earliest that the interface allows
after the swath's last margin beat.

The flag is set in the first cycle of a clip, and the count takes the same
beat in the enabled cycle in which it moves on, before any status beat can
follow it. Reset and the clear act on both at the same edges. On every
status beat that the ports can produce, bit 31 is therefore 1 exactly when
bits [29:22] are not 0, and the testbench asserts this on every B1 run.

A step in the cycle of a clear counts toward the next status beat, as a
clip in that cycle does for the flag. The ports cannot reach this
case, for the reason that the interface gives for the flag, but the
equivalence check leaves the registers free and does reach it, so the
gates keep the rule to the bit. Were it reachable, the beat clipped in the
cycle before the clear would go into this status beat's bit 31 and into
the next one's count.

Write port
~~~~~~~~~~

In A0 the status word reaches the output buffer through the write port that
the margin beats use. For each of status bits [22] to [29], the port's mux
gate (an OA21x2 beside the status register in ``stream_input``) takes on one
input the QN of that register (``u_stream_input.status_word[i]``, which
loads 0 at every packet end), and on the others ``margin_push`` and the
margin bit. Its output, the write-data net, carries the inverse of the bit
through repeaters to the eight entries, where an OAI22 forms each entry's D.
On bit 23's path no net carries the true value at all. A new gate that
drove the true count onto these nets would invert every bit it touched:
a margin beat with lane 2 at +1 and lane 3 at 0 would read 0xC1 and 0x3F at
the port, and a status beat with a count of 0 would read 255.

B1 therefore moves one pin connection per bit and adds no mux. The mux
input that took the QN of ``status_word[22 + k]`` takes the QN of the flop
of ``clip_count[k]``, which has the same polarity. The margin side of each
mux, the write-data nets and their repeaters stay as they are. The old
status registers keep their places, their hold logic and their scan
connections, and drive the write port no more, as B0 left A0's driver of
``credit_low`` in place with its output open.

The B1 RTL says the same. ``stream_output`` reads bits [29:22] of the
status word into a kept net without a load (``status_replaced``), so that a
synthesis of the B1 RTL keeps the eight registers, as the layout does. The
sign-off proves the layout against that synthesis register by register, and
found the eight registers undecided when the synthesis had dropped them.

.. list-table::
   :header-rows: 1

   * - Status bit
     - Mux input in A0 and B0
     - Mux input in B1
   * - [22 + k], k = 0 to 7
     - QN of ``u_stream_input.status_word[22 + k]``
     - QN of the spare flop of ``clip_count[k]``
   * - [30]
     - QN of ``u_stream_input.status_word[30]``
     - the same
   * - [31]
     - B0's INVx1 after the flag
     - the same

The ECO script finds each mux input by query, as the load of the status
register's QN net that lies on the path to the entries, and it checks the
polarity by tracing each write-data net through its repeaters to the
entries' D, as B0's script checks its nets. It stops when a trace does not
end at all eight entries or gives the other polarity.

Gates and spares
~~~~~~~~~~~~~~~~

The count takes eight spare flops and ``count_step`` a ninth, with about 40
gates in all: a prefix AND of the count bits, one XOR2 a bit for the sum,
and the clear and reset terms. With ``c`` for ``clip_count``::

    all_ones[i] = c[0] & c[1] & ... & c[i-1]        i = 1 to 8
    keep        = ~(reset | clear)
    c[0] next   = ~reset & ((keep & c[0]) ^ (count_step & (clear | ~all_ones[8])))
    c[i] next   = keep & (c[i] ^ (count_step & all_ones[i] & ~all_ones[8]))   i = 1 to 7

``all_ones[8]`` is the saturation at 255. Bit 0 has a form of its own so
that it keeps the step in a cycle of a clear. With ``keep`` on every bit,
bit 0 would give 0 there, and the equivalence check would fail on bit 0
although the ports cannot reach the case. The form costs about two gates.
Every register output in the netlist is the QN pin of an SDFHx1, so the
inverted operands come free, as in B0.

.. list-table::
   :header-rows: 1

   * - Register
     - D
     - Output feeds
   * - ``count_step``
     - ``~reset_output & any_clip & ~stall_output``
     - the low terms of every count bit
   * - ``clip_count[0]``
     - bit 0's form above
     - the prefix, its XOR2, the mux of status bit 22
   * - ``clip_count[k]``, k = 1 to 7
     - bit ``k``'s form above
     - the prefix from ``all_ones[k + 1]`` on, its XOR2, the mux of status
       bit ``22 + k``

The step's D takes B0's ``any_clip`` net, and the count's ``clear`` is
B0's clear net ``b0_flag_clear`` (``status_push & ~stall_output``).
The spare flops have no reset pin, so reset and clear go into their D logic
as for the flag. Each of the nine must hang on an ungated leaf of
``core_clk``, because a flop behind a clock gate would miss the steps of the
cycles in which its gate is off. Each keeps its leaf, its SE and its SI. Its
D moves from the tie to the new logic, and its QN drives that logic beside
the next scan input, so the chains keep their order and length, and scan
shift and the four-state reset simulation run on B1 as on B0.

The step's flop sits in a group beside B0's ``any_clip`` gate
(``spare_81_nand2`` at 143.4, 70.6 um in ``eco-01``), so the late net stays
short. The count takes the most compact cluster of free groups, with its
cells ordered along the prefix, so that the AND runs from one bit's cells to
the next with little wire. It does not take the group nearest each bit's
mux. Chosen that way, the groups lie 72 to 132 um from ``any_clip`` and
54 x 35 um apart, and the prefix rippled in bit order runs through 272 um of
wire. Where a ripple inside the cluster still does not close, a prefix tree
takes its place. A group is free when the cells needed are unused, that is,
when all their inputs are still on the group's tie, as in B0.

The ECO script stops when no free flop on an ungated leaf is left where it
looks, and when a chosen group lies outside the box that it states for the
cluster. It writes the map of the spares that B1 uses beside B0's, the
hand-off's spare-cell map marks the cells of both, and the ECO record
states how many groups stay whole and the largest distance from any flop to
a group that still has a free flop. Hold and slew are fixed with spare
inverter pairs where needed.

Timing
~~~~~~

In B0 the flag's path has +361.8 ps of setup slack at SS (``eco-01``), which
puts ``any_clip`` at about 519 ps into the cycle. That is not early. Behind
it, an increment in the same cycle must still pass the step's AND with the
prefix, the XOR2, the clear term and the wire to the count. By our estimate
from B0's figures, with the groups nearest each bit's mux, this path arrives
at about 1,049 ps against the 970 ps that the period less the setup
uncertainty allows, about 80 ps late even with the step entering only at the
last gates. The prefix rippled in bit order over those groups arrives at
about 1,156 ps (about -186 ps), whatever the step does, and ``all_ones[8]``
alone settles about 513 ps after the clock with no wire at all.

With ``count_step`` registered, every count path starts at a register at
the clock edge, and ``any_clip`` only has to reach the step's flop beside it.
The paths that change are these.

.. list-table::
   :header-rows: 1

   * - Path
     - B0
     - B1
   * - ``any_clip`` to the step
     - ``any_clip`` to the flag's AO22 only
     - also the step's AND, a few um to its flop
   * - The step to the count
     - None
     - the low terms, the XOR2 and ``keep``, and the wire from the step's
       flop to the cluster
   * - The count loop
     - None
     - the prefix inside the cluster, its fan-out to the eight bits, the
       XOR2, the clear term and the setup
   * - ``reset_output``, ``status_push`` and ``stall_output`` to the count
     - None
     - ``keep`` and bit 0's reset term
   * - The count to the buffer entries
     - QN of the status register to the mux beside it, then A0's
       write-data net
     - QN of the count flop, new wire to the mux, then A0's write-data net
   * - Hold at FF
     - the flag's AO22 from ``reset_output``
     - also each count bit's loop within the cluster, and the count into
       the entries

Before it edits, the ECO script makes a trial timing of its mapping on the
B0 database: the count loop, the step to the count and the count through the
write port to the entries at SS, and hold at FF into the count flops and
the entries. It stops on negative slack. The B1 database is then checked by
the sign-off like B0's, with setup at SS and hold at FF at the flow's
margins, and slew, capacitance and fanout with A0's limits.

The mapping that the script chose (``eco-b1-01``) puts the step's flop
3.8 um from B0's ``any_clip`` gate and the count in eight whole groups
inside a box of 18.5 x 35.3 um, from (157.7, 50.0) to (176.2, 85.3) um.
Three faults were found by the trial and fixed before the edit: the
saturation term rippled through all eight groups left the count loop at
+1.8 ps, so ``all_ones[8]`` is a tree of depth three; one gate that drove
``~keep`` to twelve pins broke its slew limit, so it is made once for each
half of the count; and six new loads on the QN of ``reset_output`` took its
slew to 418.9 ps against the 320 ps limit, so a pair of spare inverters
copies the reset for the count. The routed figures, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - B0
     - B1
   * - Write-data nets of bits [22] to [29], setup at SS (worst)
     - +203.5
     - +201.8
   * - ``any_clip`` to ``count_step``, setup at SS / hold at FF
     - None
     - +364.9 / +98.6
   * - ``count_step`` to the count, setup / hold
     - None
     - +400.0 / +81.0
   * - The count loop, setup / hold
     - None
     - +189.3 / +59.0
   * - The count to the entries, setup / hold
     - None
     - +344.2 / +119.3
   * - Whole design, setup at SS / hold at FF
     - +66.6 / +10.7
     - +66.6 / +10.7

The figures come from the router's extraction (``make eco-b1-timing``).
The sign-off of ``renderer_b1`` gives +72.8 ps and +10.1 ps, B0's.

Checks
~~~~~~

The frozen table starts from B0's final DEF and keeps the ports, pins, pin
order, outline, placement, the layers below M1, the clock tree and the
power-grid layers, and the goals hold the cells added, removed, resized and
moved at 0. A layer-by-layer XOR shows no change below M1 against B0 and
against A0. The B1 netlist is proved equivalent to the B1 RTL. B0's
netlist is shown to differ from it at the ports, by the count run of the B1
bench on B0's final netlist, which fails on the count of a status beat
while the same run passes on B1's netlist. The equivalence tool gave no
answer on that pair, because the first difference needs more than 6,000
cycles from reset.

The B1 bench is the locked bench with the locked B0 patch and B1's own
patch on a copy. Its expected beats come from the reference model with its
B1 switch (``Renderer(respin='B1')``, or ``--respin B1`` on the command
line). It runs B0's twelve runs, whose status beats now carry counts, and
the cases of the interface specification (Renderer interface, Respin B1),
and on every status beat of every run it asserts the rule between bit 31
and bits [29:22]. A copy of the B1 RTL whose step leaves out ``advance`` is
shown failing on the stall case.

Speed grade at 1.2 GHz
----------------------

The second speed grade ``renderer_1g2`` is the renderer for an inspector that
scans faster again. It carries the function of respin B1 (B0's two changes
and the clip count in status bits [29:22]) with the core clock at 1.2 GHz.
Its netlist is synthesized at 833 ps from the B1 RTL with a patch of the
grade's own, and A0's flow and hooks lay it out as a full-layer design of
its own in A0's outline, so no ECO is involved. Like the first grade it
takes A0's place on the chip unchanged: at its ports it behaves as B1 does,
and at its pins it is A0. A0, B0, B1, the first grade and the three
derivatives rebuild exactly as released.

Clock and targets
~~~~~~~~~~~~~~~~~

Every target of this specification holds for the grade with the core clock
at 833 ps, and none is relaxed. Against the first grade only the period and
the macro powers change.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.2 GHz grade
     - First grade
   * - ``core_clk``
     - 833 ps (1.2 GHz)
     - 909 ps
   * - ``scan_clk``, uncertainty, on-chip variation
     - 10 ns, 30 ps setup and 8 ps hold, 5% (10% on the SRAM macros)
     - the same
   * - Input and output delay, from the mean clock arrival at the registers
     - 450 ps, 500 ps
     - the same
   * - Insertion delay and skew, registers and macro clock pins
     - at most 350 ps and 80 ps
     - the same
   * - Mean clock arrival at the registers, SS and FF
     - A0's within 5 ps, measured in the same run
     - the same
   * - Starting utilization, SLVT share
     - 54% within the own check's 1%, at most 25% of cells
     - the same
   * - Macro power for the IR drop, 256x128 and 128x64
     - 3.6 mW and 1.8 mW
     - 3.3 mW and 1.65 mW

The macro powers are the specification's, scaled by 1.2 with the clock. The
clock arrival is held to A0's for the reason given for the first grade
(Speed grade at 1.1 GHz, Clock and targets). The own clock-tree check
measures A0's final layout again in the same run, which gives 279.95 ps at
SS and 177.81 ps at FF.

Same as B1 at the ports
~~~~~~~~~~~~~~~~~~~~~~~

Every port behaves cycle for cycle as B1's does (Renderer interface, Respin
B1). The latency is exactly 4,505 cycles (3.753 us at 833 ps), the next beat
can be taken at the 4,505th edge after the one that takes a swath's tag-2
beat, the credit window is B0's, and the status word is B1's, with B0's flag
in bit 31 and the clip count in bits [29:22]. No pipeline stage is added
anywhere, since a stage in one unit would shift the delay store's and the
pyramid's schedules against each other and move the margin image against the
comparator's offset.

Same as A0 at the pins
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps A0's physical plan as the first grade does (Speed grade at
1.1 GHz, Same as A0 at the pins), and uses the first grade's two floorplan
hooks. The hook before the floorplan keeps only the clock mux, and after the
power grid ``flow/pins_1g1.tcl`` gives every signal pin the layer and shape
that it has in A0's floorplan. The chain order and the spare cells are the
grade's own.

Where the period was lost
~~~~~~~~~~~~~~~~~~~~~~~~~

Before any work on the grade, the first grade's final layout (its netlist
synthesized at 909 ps) was timed with the grade's functional constraints at
833 ps (``synth-1g2-01``). It misses setup by 25.8 ps, with a TNS of
-2,492.7 ps on 262 endpoints, while hold at FF stays at +11.0 ps. The
failing endpoints by path shape:

.. list-table::
   :header-rows: 1

   * - Path shape (endpoint registers)
     - Worst slack (ps)
     - Endpoints
   * - Along-scan half products (``side*_low``, ``side*_high``, ``center_*``)
     - -25.8
     - 75
   * - Lanes' weight products (``level1_term`` to ``level3_term``)
     - -24.8
     - 59
   * - Across-line half products
     - -24.0
     - 45
   * - Pyramid blur sums, row bases and offsets
     - -19.6
     - 15
   * - Lanes' margin sum (``margin_wide``)
     - -19.0
     - 16
   * - Filter half sums (``low_sum``, ``high_sum``, ``g_join.joined``)
     - -16.7
     - 19
   * - Lanes' vertical interpolation
     - -16.0
     - 16
   * - Line-bank read through the tap gather and pre-add (``pair_side*``)
     - -15.2
     - 15
   * - Across-line result and window
     - -1.4
     - 2

The worst path runs from the kernel copy ``taps[10]`` of along-scan lane 0
to ``side1_low[15]`` through 27 cell outputs. The paths that we counted as
risks for the grade read as follows there and in the grade's own layout
(``route-1g2-01``), in ps with the number of cell outputs:

.. list-table::
   :header-rows: 1

   * - Path
     - First grade's layout at 833 ps
     - Grade, placement
     - Grade, final
   * - Line-bank read (``rd_out`` through the tap gather and pre-add to
       ``pair_side*``)
     - -15.2 (19)
     - +37.4 (17)
     - +42.3 (17)
   * - Stall compare (``credits`` through ``credit_low`` to ``in_ready``)
     - +300.8 (7)
     - +355.5 (8)
     - +348.2 (9)
   * - B0's clip path (``margin_wide`` to ``saturation_flag``)
     - +297.9 (7)
     - +256.3 (6)
     - +235.0 (6)
   * - B1's clip path (``margin_wide`` to ``count_step``)
     - no such path
     - +274.8 (6)
     - +253.6 (6)
   * - ``out_ready`` to the east port registers
     - +15.5 (6)
     - +154.0 (3)
     - +67.0 (6)
   * - Worst of the design
     - -25.8 (27)
     - +30.7 (24)
     - +40.3 (21)

The first grade's cells are sized for 909 ps. Synthesized for 833 ps, the
grade's netlist meets the period by synthesis's own estimate (+1 ps), with
56,671 cells, 10,649 registers and 7,642.5 um2 of standard cells. That is
172.5 um2 over A0's, within the 460 um2 (1% of the core) that keeps the
starting utilization at 54% within 1%, and 5.2% of the cells are SLVT. Its
layout meets setup at every stage, with +30.7 ps at placement, +12.9 ps
after the tree, +35.3 ps at global routing and +40.3 ps at the final stage
by the router's extraction. The worst path at the final stage runs from
lane 2's ``weights[2]`` to ``level1_term[15]``.

The grade's RTL therefore changes no timing, and its patch holds only its
first part. The candidates for the product paths, a signed product
kept in carry-save form across its register and a two-cycle path from the
kernel copies and the lanes' weight registers, are not in the design. The
grade's functional constraints are A0's with the period at 833 ps, and add
no timing exception.

Changes and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Record
   * - The patch (``grade_1g2/rtl.patch``) takes out B1's kept net
       ``status_replaced`` in ``stream_output``, so synthesis drops the
       eight replaced status registers
       (``u_stream_input.status_word[29:22]``).
     - The net exists only so that B1's metal-only layout and its RTL agree
       (Respin B1, Write port). In a netlist of its own the eight
       registers serve no function, because the clip count takes their
       place at the write port.
     - ``synth-1g2-01``
   * - After the tree and A0's own hook, the builder's buffer in front of
       the west root is sized as one of six buffers, or taken out with the
       west root fed from its input, whichever gives the mean clock arrival
       nearest A0's at both corners, estimated from placement
       (``flow/clock_tree_post_1g2.tcl``).
     - With A0's hooks alone the registers' mean clock arrival came out
       9.10 ps later than A0's at SS. Taking the buffer out, as the
       wide-memory derivative does, gave +2.67 ps in one layout and
       -6.80 ps to -7.28 ps in others, because the tree follows every small
       change of the placement.
     - ``route-1g2-01``, runs 0 to 8
   * - After global placement every data input that has lost its port
       buffer gets one again, and the port buffers are marked as not to be
       touched, so that the repair works on the cells behind them
       (``flow/global_place_post_1g2.tcl``).
     - At 833 ps timing-driven global placement took the buffers of
       ``in_tag[0]`` and ``in_tag[1]`` out of their input paths, and the
       sign-off's port buffer check failed on both.
     - ``route-1g2-01``, runs 1, 5 and 6
   * - The flow's constraints repair input hold against an edge 20 ps
       before the budget (``constraints/renderer_1g2_flow.sdc``); the
       sign-off's keep the budget of 0.
     - Ports are timed against the register clock pin whose arrival lies
       nearest the mean, and two such pins differed by 17 ps in their early
       arrival at FF, so a layout repaired against the flow's pin read
       -6.4 ps of input hold against the sign-off's.
     - ``route-1g2-01``, runs 6 and 7
   * - The layout ends with A0's hold ECO on the routed database, which
       repairs hold to 11 ps (``HOLD_SLACK_MARGIN`` in
       ``flow/config_1g2.mk``).
     - After detailed routing, hold at FF fell to -2.0 ps on a path from
       ``scan_in[7]`` into a spare flop's scan input. The sign-off's
       extraction then read 9.4 ps where the ECO's own read 10.2 ps, so the
       ECO keeps a margin of 1 ps over the flow's 10 ps.
     - ``route-1g2-01``, runs 1 and 5

We also tried the output registers beside the east pins, with the
``out_ready`` fan-out as a short tree. A placement region against the
east edge held the 40 registers that ``out_ready`` selects about 11 um from
their pins, but the repair then built the fan-out as chains of inverters,
the ready path fell from +140.7 ps to +48.8 ps at placement, the output
ports gained nothing, and the mean clock arrival came out 7.3 ps early at
SS. The grade therefore keeps the registers where the placer puts them. The
RTL forms both next states of these registers from registers, and
``out_ready`` only selects one, so the ready path is the port buffer, one
buffer and the registers' input gate.

Proof of the function
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Proof or run
     - What it shows
   * - ``make equiv-1g2``
     - The grade's final netlist is proved equivalent to the grade's RTL.
   * - ``make equiv-1g2-b1``
     - The grade's RTL is proved equivalent to the B1 RTL register by
       register. Its 10,660 registers pair one to one with B1's, and B1's
       ``u_stream_input.status_word[29:22]`` stand on B1's side alone, with
       no port reading them.
   * - ``make equiv-1g2-b1-fails``
     - A copy of the grade's RTL whose clip count saturates at 254 is not
       equivalent to the B1 RTL.
   * - The sign-off's ``equiv``
     - The final layout's netlist equals the grade's synthesized netlist
       in all 36 outputs, in the next state, clock and reset of every
       register, and in all 2,074 macro inputs, with ``scan_en`` at 0.
   * - The sign-off's ``bench``
     - B1's twelve runs of the locked testbench with the locked B0 and B1
       patches pass with the core clock at 833 ps. The workload run gives
       1.0 pixel per lane per cycle and 35.20 line times (4,505 cycles) of
       latency.
   * - The sign-off's ``mutants``
     - On the grade's RTL 28 of 30 mutants are caught, and 20 of 20 in
       control logic. The two survivors, in ``line_bank_ring`` (tap 0's
       source after six bottom-boundary lines) and ``pyramid_engine`` (a
       second reload of the fine-row base), survive on A0 as well, change
       no port, and lie in modules that the grade does not change.

No module's registers changed, since the proof pairs every register of the
grade with one of B1's. A module testbench that runs B1's module beside the
grade's is needed only where the registers no longer correspond (a
carry-save pair or a moved boundary), so the grade has none. The eight
registers on B1's side alone reach no port in B1 either, and the bench
checks bits [29:22] of every status beat against the reference model.

Estimates
~~~~~~~~~

The sign-off measures the power on the workload run at the typical corner,
with the cells at the workload's activity and the specification's macro
powers scaled to 833 ps (52.2 mW for the 21 macros) added. Both figures rest
on the SRAM models, which have a typical view only, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - First grade (``release-1.5``)
     - 1.2 GHz grade
   * - Power on the workload
     - about 160 mW
     - 146.15 mW
     - 159.56 mW
   * - of which macros, with the added macro powers
     -
     - 113.15 mW
     - 123.18 mW
   * - of which registers
     -
     - 16.85 mW
     - 18.42 mW
   * - of which combinational cells
     -
     - 9.28 mW
     - 10.43 mW
   * - of which the clock tree
     -
     - 6.88 mW
     - 7.53 mW
   * - Static IR drop, VSS
     - about 1.35%
     - 1.22%
     - 1.32%
   * - Static IR drop, VDD
     -
     - 1.06%
     - 1.16%

The power is close to A0's 133.06 mW times the clock ratio of 1.2
(159.7 mW), since the cells, the macro models and the added macro powers
all scale with the clock. The worst drop lies where the first grade's
does, at line bank 5 on VDD and at the pyramid's ``density23_even`` bank on
VSS, well under the 2% per rail.

Sign-off and bench
~~~~~~~~~~~~~~~~~~

The grade is signed off as a level of its own, ``renderer_1g2``
(``signoff/renderer_1g2.toml``), with its locked limits: the clocks and
port budgets above, the scaled macro powers, signals up to M7 and A0's die
area of 47,924 um2 as a goal. The functional mode reads the grade's
constraints at 833 ps, and the shift mode reads A0's. The design file
(``grade_1g2/design.json``) names the sources that ``make 1g2-sources``
builds from the B1 RTL and the grade's patch. The bench is the locked
testbench with the locked B0 and B1 patches on a copy, as for B1, running
B1's twelve runs with the core clock at 833 ps. It counts in cycles, so its
checks of the drain, the credit windows and the latency hold unchanged.

.. list-table:: Figures of the grade
   :header-rows: 1

   * - Figure
     - Limit
     - 1.2 GHz grade
     - Run
   * - Cells at synthesis
     - estimate
     - 56,650 (the sign-off's count of standard cells)
     - ``signoff-1g2-01``
   * - Setup slack at synthesis, SS
     - no negative slack
     - +1 ps (synthesis's own estimate)
     - ``synth-1g2-01``
   * - Standard-cell area at synthesis
     - A0's plus about 460 um2
     - 7,642.5 um2 (+172.5 um2)
     - ``synth-1g2-01``
   * - SLVT share
     - 25%
     - 5.2% at synthesis
     - ``synth-1g2-01``
   * - Cells placed
     - estimate
     - 63,505
     - ``signoff-1g2-01``
   * - Utilization of the final layout
     - none (54% at the start)
     - 55.66%, hold buffers included
     - ``signoff-1g2-01``
   * - Global-route overflow
     - none
     - 0
     - ``route-1g2-01``
   * - Setup slack, SS, func / shift
     - no negative slack
     - +44.2 ps / +5.66 ns
     - ``signoff-1g2-01``
   * - Hold slack, FF, func / shift
     - no negative slack
     - +10.8 ps / +10.8 ps
     - ``signoff-1g2-01``
   * - Mean clock arrival at the registers, SS and FF
     - A0's (280.6 ps and 178.7 ps) within 5 ps
     - 282.6 ps, 181.5 ps
     - ``signoff-1g2-01``
   * - Port registers from the mean arrival, SS
     - 41.65 ps (5% of the period)
     - 8.9 ps
     - ``signoff-1g2-01``
   * - Insertion delay and skew, SS and FF
     - 350 ps, 80 ps
     - 315.3 ps and 55.7 ps, 202.2 ps and 41.7 ps
     - own check on the final layout

The grade gives ``SIGNOFF PASS`` on its locked limits in its first whole
sign-off (``signoff-1g2-01``, 28 checks), on the layout of run 8 of
``route-1g2-01``.
