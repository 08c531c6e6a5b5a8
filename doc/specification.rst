==========================
Dahlgren-EC specification
==========================

Dahlgren-EC cancels the near-end echo of a four-pair full-duplex cable
transceiver. Every pair has a channel that runs a multi-block overlap-save
adaptive filter in the frequency domain, with 64-sample blocks, 128-point real
transforms and eight filter blocks, for an echo span of 512 samples. The
coefficient update is steered by the signs of the error spectrum and needs
adders only. A constraint engine shared by the four channels keeps the impulse
response of each filter block to 64 taps.

The design is built in IHP SG13G2 at 136 MHz (7.35 ns) as two levels. The
channel is hardened once as the partition ``ec_channel`` and placed four times
around the top ``dahlgren_ec``, whose central spine holds the shared logic.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 16 32

   * - Level
     - Module
     - Instances
     - Cells
     - SRAMs
   * - top
     - ``dahlgren_ec``
     - one
     - 14,000 of its own planned, 12,585 synthesized (release 2.0)
     - four 256x48 engine banks (``u_bank0`` to ``u_bank3``)
   * - partition
     - ``ec_channel``
     - ``u_channel0`` to ``u_channel3``
     - 16,000 each planned, 27,901 synthesized (release 2.0)
     - two 256x48, one 256x64, one two-port 256x32

A speed grade at 150 MHz (6.667 ns) is built from the same RTL with its own
constraints, outline, layouts and sign-off configurations (see Speed grade).

A channel takes 12-bit transmit-reference and receive samples and returns
14-bit cancelled samples. It processes one block every ``BLOCK_CYCLES`` cycles,
2,048 with the built value of ``COMPLEX_MULTIPLIERS``, which is 4.25 MS/s per
pair. The ports and registers are described in Dahlgren-EC interface.


Channel
=======

The channel keeps the spectra of the last eight transmit blocks and eight
filter blocks of coefficients. For each block ``m`` it updates the coefficients
with the error signs of block ``m-1``, transforms the transmit samples, forms
the echo estimate bin by bin, returns it to time, subtracts it from the receive
samples and transforms the new error to get the signs for the next update.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ``ec_sample_in``
     - Captures ``tx_*`` and ``rx_*`` samples into two 4-entry FIFOs and writes
       them into the transmit and receive rings of the workspace.
   * - ``ec_transform``
     - 128-point real transforms on the workspace, one butterfly, split or
       merge operation every two cycles.
   * - ``ec_complex_multiplier``
     - 24 x 16 complex multiplier of three real products. ``u_multiplier0`` serves the transform and
       MAC lane 0, ``u_multiplier1`` serves MAC lane 1 when
       ``COMPLEX_MULTIPLIERS`` is 2.
   * - ``ec_mac``
     - Echo estimate, ``COMPLEX_MULTIPLIERS`` lanes with 44-bit accumulators.
   * - ``ec_update``
     - Sign-steered coefficient update, adders only.
   * - ``ec_error``
     - Cancelled samples, error block, normalization shift and the 256 error
       sign flops.
   * - ``ec_link_port``
     - Answers the engine's fetch and write-back on the coefficient SRAMs.
   * - ``ec_chain_node``
     - Channel registers, forwards the register chain.
   * - ``ec_sequencer``
     - Frame decision, phase schedule and SRAM port arbitration.
   * - ``ec_reset_pipe``
     - Two reset registers with the test bypass.
   * - ``ec_sram_coef``, ``ec_sram_spectrum``, ``ec_sram_work``,
       ``ec_clock_gate``
     - Wrappers for the SRAM macros and the clock gate cell.

The parameter ``COMPLEX_MULTIPLIERS`` is 2 in the built design. The value 1 is
supported and stretches the block period to 3,072 cycles (2.83 MS/s). The top
derives its frame timing from a parameter of the same name. Because the
partitions are instantiated without an override, a change of the value must be
made in both places.


Number formats
==============

All numbers are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Width
     - Scale
   * - Transmit and receive sample at the ports
     - 12
     - integer
   * - Sample word in the workspace
     - 16
     - sample shifted left by 3
   * - Spectrum and workspace word
     - 16 + 16
     - re in [15:0], im in [31:16]
   * - Coefficient
     - 24 + 24
     - 2^20 is unity gain
   * - MAC accumulator
     - 44
     - exact sum
   * - Error word
     - 16
     - same scale as the sample word
   * - Cancelled sample
     - 14
     - receive sample scale
   * - Twiddle factor
     - 16 + 16
     - 32767 is unity

The shift by 3 leaves one guard bit in the 16-bit sample word to keep rotations
from overflowing. Bin 0 of every 64-bin block holds the DC value in its real
part and the Nyquist value in its imaginary part. Every unit that touches bin 0
treats the two parts as separate real values.

Rounding and saturation
-----------------------

``round_shift(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s > 0`` and ``v`` for
``s = 0``. Halves round up. ``sat(v, b)`` clamps ``v`` to the range of a
``b``-bit number. ``sgn(v)`` is -1, 0 or +1. Each stage of each transform
saturates its results to the data width (16 bits in the channel, 24 bits in the
engine).

Twiddle factors
---------------

A twiddle ``tw(a)`` is the pair ``floor(32767 cos a + 0.5)``,
``floor(32767 sin a + 0.5)``. Four tables are used.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Table
     - Index
     - Entry
   * - ``FFT_FORWARD``
     - m = 0 to 31
     - ``tw(-2 pi m / 64)``
   * - ``FFT_INVERSE``
     - m = 0 to 31
     - ``tw(2 pi m / 64)``
   * - ``SPLIT``
     - k = 0 to 63
     - ``tw(-2 pi k / 128 - pi / 2)``
   * - ``MERGE``
     - k = 0 to 63
     - ``tw(2 pi k / 128 + pi / 2)``

Any ROM of these tables in the RTL is written by a generator script that is
kept in the repository.

64-point transform
------------------

The 64-point complex transform is radix-2 decimation in frequency, in place,
with natural-order input and bit-reversed output, and uses the twiddle table
``T`` (``FFT_FORWARD`` or ``FFT_INVERSE``). Stage ``s`` (0 to 5) has
``h = 32 >> s`` and pairs word ``p`` with ``q = p + h`` for each group of
``2h`` words and each ``j < h``, with ``p = group + j``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Result
     - Halving transform
     - Unscaled transform
   * - ``z[p]``
     - ``sat(round_shift(z[p] + z[q], 1))``
     - ``sat(z[p] + z[q])``
   * - ``z[q]``
     - ``sat(round_shift(d * T[j << s], 16))``
     - ``sat(round_shift(d * T[j << s], 15))``

Here ``d = z[p] - z[q]`` and the product is complex, with each part rounded on
separately. With 24-bit data, ``d`` is saturated to 24 bits before the
multiplier. With 16-bit data it is kept at 17 bits. After stage 5, bin ``k`` is
in word ``bitrev6(k)``.

Split and merge
---------------

The split step turns the 64-point transform ``Z`` of the packed samples
``z[n] = (x[2n], x[2n+1])`` into the 64 bins of the 128-point real transform.
The merge step is its inverse. For ``k`` from 1 to 63, with ``A = Z(k)`` and
``B = conj Z(64-k)`` (or the same with ``X`` for the merge), ``S = A + B`` and
``D = A - B``. With 24-bit data ``D`` is saturated to 24 bits.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Step
     - Bin 0
     - Bin k from 1 to 63
   * - split, channel
     - ``(round_shift(Zr + Zi, 1), round_shift(Zr - Zi, 1))``
     - ``round_shift(32768 S + D * SPLIT[k], 17)``
   * - split, engine
     - ``(Zr + Zi, Zr - Zi)``
     - ``round_shift(32768 S + D * SPLIT[k], 16)``
   * - merge, channel
     - ``(DC + Ny, DC - Ny)``
     - ``S + round_shift(D * MERGE[k], 15)``
   * - merge, engine
     - ``(round_shift(DC + Ny, 1), round_shift(DC - Ny, 1))``
     - ``round_shift(32768 S + D * MERGE[k], 16)``

Every result is saturated to the data width. Note that the unscaled merge
rounds the product alone before adding ``S``.

Real transforms
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Transform
     - Steps
     - Gain
   * - channel forward
     - halving 64-point transform with ``FFT_FORWARD``, channel split
     - ``X = DFT(x) / 128``
   * - channel inverse
     - channel merge, unscaled 64-point transform with ``FFT_INVERSE``,
       unpack ``y[2n] = re``, ``y[2n+1] = im``
     - unscaled inverse DFT
   * - engine inverse
     - engine merge, halving 64-point transform with ``FFT_INVERSE``, unpack
     - ``IDFT / 128``
   * - engine forward
     - unscaled 64-point transform with ``FFT_FORWARD``, engine split
     - unscaled DFT

A channel round trip has unit gain, and the echo estimate of a full-scale
transmit signal stays in the 16-bit range. The engine round trip also has unit
gain apart from the twiddle scale of 32767, which shrinks a block by roughly
0.01% to 0.03% a pass. This is why a frozen channel discards the engine's
write-back (see Frame processing).

Complex products
----------------

Every complex product of the design is formed from three real products. For
operands ``a`` (24 bits a part) and ``b`` (16 bits a part)::

    P1 = a_re * b_re
    P2 = a_im * b_im
    P3 = (a_re + a_im) * (b_re + b_im)
    re = P1 - P2
    im = P3 - P1 - P2

The pre-adders are 25 and 17 bits wide, so ``P3`` is a 25 x 17 product. Both
results are formed in two's complement at 41 bits. Each true result fits in 41
bits, so the arithmetic wraps back to it exactly and every output equals the
four-product form bit for bit. In the separate mode of the channel's multiplier
(bin 0 of the echo estimate) ``p_re`` is ``P1`` and ``p_im`` is ``P2``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Module
     - Latency
     - Structure
   * - ``ec_complex_multiplier``
     - 2
     - The pre-adders sit ahead of the first product stage. Each product is
       split on the byte boundary of ``b``, so a stage holds at most a 25 x 9
       multiply. The twiddle ROM is unchanged and the ``b`` sum is formed by
       an adder, because the transform derives its forward, inverse and split
       twiddles from one table by swapping and negating parts.
   * - ``ec_engine_multiplier``
     - 2
     - Instantiated by ``ec_engine_datapath``. The datapath registers the sum
       of the two differences after their saturation to 24 bits and the sum
       of the twiddle parts in its operand stage, beside the operands.

The release 1.4 design formed each product from four real products. The change
saves about 11,000 um² in each channel multiplier and 7,000 um² in the engine's
datapath (see Sizing).

Echo estimate
-------------

For each bin ``k`` of block ``m``::

    Y(k) = sat(round_shift(sum over j = 0..7 of W(j,k) X(m-j,k), 20), 16)

The sum is formed without loss in 44 bits, which holds eight full-scale 24 x 16
complex products. For ``k >= 1`` the product is complex. For ``k = 0`` the real
part is ``Wr Xr`` and the imaginary part is ``Wi Xi``.

Error and cancelled samples
---------------------------

With ``y`` the 128 outputs of the channel inverse of ``Y`` and ``r`` the 64
receive samples of block ``m``, for ``i`` from 0 to 63::

    diff(i)   = (r(i) << 3) - y(64 + i)                  17 bits
    cancel(i) = sat(round_shift(diff(i), 3), 14)
    e(i)      = sat(diff(i), 16)

Error normalization and signs
-----------------------------

The error block is shifted left before its transform so that its largest word
uses 14 magnitude bits::

    shift = max(0, 14 - bitlength(OR over i of (e(i) xor (e(i) >>> 15))))

The error transform is the channel forward transform of 64 zeros followed by
``e(i) << shift``. Its 64 bins give 128 ternary signs (-1, 0 or +1), one for
each real and imaginary part, held in 256 flops. A part that is zero makes no
update. The shift ranges from 0 to 14, and an all-zero error block gives all
signs zero. After reset all signs are zero.

Overrange flag
--------------

The sticky ``overrange`` flag, bit 2 of the channel's ``STATUS`` register, was
added in release 1.3 as a metal-only change on release 1.2, and release 2.0
builds it from the sources. It takes the OR
that the error normalization already forms and is set by every error step
whose OR has bit 14 set::

    overrange = overrange or bit 14 of (OR over i of (e(i) xor (e(i) >>> 15)))

Bit 14 is set exactly when some word of the block has ``e(i) >= 16,384`` or
``e(i) <= -16,385``. Note that ``e = -16,384`` gives 16,383 and leaves the flag
clear. Without an echo estimate, ``e = r << 3`` lies between -16,384 and 16,376
and never sets it. A set therefore means that the echo estimate is wrong by
more than the receive signal itself, as with a diverged filter or an echo path
that has changed. The flag is 0 after reset. Its timing and its clear are
given in Dahlgren-EC interface, section Registers.

In the layout the flag register is the spare flop of group 21 (see Spare
cells). Its reset pin is held high, and it resets through its data input like
every other register.

Coefficient update
------------------

In frame ``m``, filter block ``j`` is updated with ``a = sgn Er(k)`` and
``b = sgn Ei(k)`` from the error spectrum of block ``m-1`` and with
``X = X(m-1-j, k)``, the transmit bin that it was applied to in that block.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bin
     - ``Gr``
     - ``Gi``
   * - ``k >= 1``
     - ``a Xr + b Xi``
     - ``b Xr - a Xi``
   * - ``k = 0``
     - ``a Xr``
     - ``b Xi``

Each part of ``G`` becomes a step and is added with saturation::

    step(G) = sgn(G) * ((|G| << 10) >> step_shift)
    W       = sat(W + step(G), 24)

The step places ``X`` 10 bits above the coefficient's LSB and rounds toward
zero. Positive and negative gradients of equal size therefore give steps of
equal size. ``step_shift`` is 4 bits (0 to 15) and comes from the channel's
``CONTROL`` register.

Gradient constraint
-------------------

The engine constrains one filter block ``W(j)`` at a time::

    t = engine_inverse(W(j))
    W(j) = engine_forward(t(0..63), 64 zeros)


Cancellation
============

A channel starts from zero coefficients after reset and converges on its echo
path. The sign-error update moves every coefficient by a full step in every
frame, whatever the size of the error, so a small ``step_shift`` converges fast
but leaves a large residual. You should therefore start with a small shift and
raise it in stages.

Step-shift schedule
-------------------

The figures in this section hold for the following schedule, written to the
channel's ``CONTROL`` register. Blocks are counted from reset, as in Frame
processing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Blocks
     - ``step_shift``
   * - 0 to 24
     - 4
   * - 25 to 149
     - 6
   * - 150 to 299
     - 8
   * - 300 on
     - 10

A write takes effect at the next frame start, so each value must be written
during the frame before the first block that uses it. The workload test case
runs the first two stages. Each stage divides the step by four. A shift above
10 leaves a smaller residual (see Limits), but takes thousands of frames to
settle and follows a changing echo path more slowly.

Echo return loss enhancement
----------------------------

The echo return loss enhancement (ERLE) after ``N`` blocks is taken over the
16 blocks ``N-16`` to ``N-1`` (1,024 samples)::

    ERLE(N) = 10 log10(sum of r(i)^2 / sum of cancel(i)^2) dB

Here ``r`` is the 12-bit receive sample (echo plus near-end noise) and
``cancel`` the 14-bit cancelled sample of the same instant. The steady-state
ERLE is the same ratio over blocks 400 to 1,999.

The figures are for the four echo paths of the workload test case, one a
channel, with the nominal sample rate and every constraint slot enabled, so
that each filter block is constrained once in 24 frames. The model builds the
Q15 taps ``h`` of a path, its white transmit samples ``x`` and its receive
samples ``r`` as follows, for taps ``n`` = 0 to ``L-1``::

    h(n) = round(32,768 (A exp(-n/T) g + (D + Q (-1)^n) exp(-n/(4T))))
    x(i) = sat12(round(S g))
    r(i) = sat12(floor((sum of h(n) x(i-n) + 16,384) / 32,768) + round(g))

Here ``A`` is the amplitude, ``T`` the decay in taps, ``D`` and ``Q`` the DC
and Nyquist tails, ``S`` the transmit level and ``g`` a fresh Gaussian draw of
unit variance. ``x`` is 0 before the first sample, and ``sat12`` saturates to
12 bits. The last term of ``r`` is the near-end noise of 1 LSB rms. The taps,
the transmit samples and the noise each draw ``g`` in order from their own
generator, Python's ``random.Random`` with the seed given below, as
``sqrt(-2 ln(1 - u1)) cos(2 pi u2)`` from two successive uniform draws. The
last column gives the steady-state ERLE of a canceller that subtracts the exact
echo. It leaves only the near-end noise and
the rounding of the echo to whole LSBs, 1.17 LSB² in all.

.. list-table::
   :header-rows: 1
   :widths: 7 8 8 8 9 9 12 20 19

   * - Path
     - Taps ``L``
     - ``A``
     - ``T``
     - ``D``
     - ``Q``
     - Transmit ``S`` (rms)
     - Seeds of ``h`` / ``x`` / noise
     - Exact echo removed (dB)
   * - 0
     - 512
     - 0.08
     - 40
     - 0.004
     - -0.002
     - 400
     - 1100 / 1200 / 1300
     - 41.9
   * - 1
     - 448
     - 0.10
     - 30
     - -0.003
     - 0.003
     - 350
     - 1101 / 1201 / 1301
     - 42.3
   * - 2
     - 512
     - 0.06
     - 60
     - 0.002
     - 0.001
     - 450
     - 1102 / 1202 / 1302
     - 41.9
   * - 3
     - 384
     - 0.09
     - 25
     - 0
     - 0.004
     - 300
     - 1103 / 1203 / 1303
     - 37.9

The bit-exact model, and so the design, must reach the following ERLE. The
minimums are the measured bit-exact values less 1 dB, rounded down to a whole
dB.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Minimum ERLE (dB)
     - Path 0
     - Path 1
     - Path 2
     - Path 3
   * - After 50 blocks
     - 7
     - 5
     - 7
     - 5
   * - After 100 blocks
     - 16
     - 10
     - 15
     - 11
   * - After 200 blocks
     - 27
     - 25
     - 25
     - 27
   * - After 400 blocks
     - 36
     - 37
     - 35
     - 34
   * - Steady state
     - 36
     - 37
     - 35
     - 33

In steady state the bit-exact ERLE must also lie within 2 dB of a
floating-point model of the same algorithm. That model has the same block
size, transforms, filter blocks, steps in real units and constraint slots, and
rounds nothing.

The measured values below (bit-exact / floating point) come from
``python3 model/cancellation.py``, which runs 2,000 blocks of both models on
every path in about 10 s. The ERLE over 64 blocks stays within 1 dB of the
steady state from block 380 on, so steady state takes about 380 frames.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Measured ERLE (dB)
     - Path 0
     - Path 1
     - Path 2
     - Path 3
   * - After 50 blocks
     - 8.6 / 8.7
     - 6.5 / 6.3
     - 8.6 / 8.5
     - 6.6 / 6.8
   * - After 100 blocks
     - 17.5 / 17.4
     - 11.8 / 11.6
     - 16.3 / 16.7
     - 12.5 / 12.3
   * - After 200 blocks
     - 29.0 / 28.7
     - 26.3 / 25.6
     - 26.1 / 26.4
     - 28.0 / 28.5
   * - After 400 blocks
     - 37.1 / 38.1
     - 38.2 / 39.6
     - 36.5 / 37.5
     - 35.1 / 36.4
   * - Steady state
     - 37.2 / 38.3
     - 38.3 / 39.5
     - 36.4 / 37.2
     - 34.6 / 36.0

Limits
------

The sign-error update sets the steady state. In floating point, step shift 10
leaves 0.7 to 2.3 LSB² of misadjustment on top of the 1.17 LSB² of the exact
echo removal, which costs 2.0 to 4.7 dB of ERLE. The misadjustment grows with
the transmit level, because the step is proportional to ``|X|``.

The fixed-point arithmetic adds a floor of about 0.7 LSB² to the residual. The
bit-exact model therefore stays 0.8 to 1.3 dB below floating point at step
shift 10. Most of the floor is the rounding of the echo estimate ``Y`` to the
16-bit word, whose LSB is 1/8 of a sample. The unscaled inverse transform sums
the rounding errors of all bins into each output, 63 x 4/12 + 2/12 = 21.2
word² or 0.33 LSB². The rounding inside the inverse transform, the rounding of
the cancelled sample (1/12 LSB²) and the transmit transform make up the rest.

With two further stages, shift 12 from block 1,000 and 14 from block 4,000,
floating point comes within 0.2 dB of the exact echo removal, while the
bit-exact model reaches 35.8 to 40.0 dB and stays 1.8 to 2.1 dB below floating
point (blocks 10,000 to 11,999 of ``python3 model/cancellation.py --frames
12000 --schedule 0:4,25:6,150:8,300:10,1000:12,4000:14 --steady-from 10000``).


SRAMs
=====

The SRAM macros are ``RM_IHPSG13_1P_256x48_c2_bm_bist``,
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``.
Their wrappers tie the BIST pins off and ``*_DLY`` to 1, and register each read
data bit in a capture register with no logic between the macro output and that
register. Read data requested in cycle ``n`` is valid in cycle ``n+2`` and is
held until the next read of that port.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Instance
     - Macro
     - Contents and address map
   * - ``u_coef_even``
     - 256x48
     - ``W(j,k)`` for even ``j`` at address ``(j >> 1) * 64 + k``, word
       ``{im[47:24], re[23:0]}``
   * - ``u_coef_odd``
     - 256x48
     - The same for odd ``j``
   * - ``u_spectrum``
     - 256x64
     - ``X`` of the last eight transmit blocks. Block ``b`` is kept in slot
       ``b mod 8``. Word ``p * 64 + k`` holds bin ``k`` of slots ``2p`` (bits
       [31:0]) and ``2p+1`` (bits [63:32]), each ``{im, re}``, and one read
       feeds an even and an odd filter block. A block is written with the bit
       mask.
   * - ``u_work``
     - 2P 256x32
     - Words 0 to 95 transmit ring, 96 to 191 receive ring, 192 to 255
       transform area
   * - ``u_bank0`` to ``u_bank3``
     - 256x48
     - Engine workspace at the top

Both rings have four slots of 24 words, and block ``b`` goes to slot ``b mod
4``. Samples are packed at 12 bits, eight in three words, and every sample write
uses the bit mask.

The receive ring keeps stream order. Receive sample ``i`` of a block takes bits
``12 * (i mod 8)`` to ``12 * (i mod 8) + 11`` of the 96 bits of words ``96 + 24
* slot + 3 * (i >> 3)`` to ``+ 2``, low word first. A sample that crosses a word
boundary writes its low bits with its own write and its high bits with the next
sample's.

The transmit ring keeps the order in which the first transform stage reads it.
Transmit samples ``2p`` and ``2p+1`` of a block form pair ``p`` (bits [11:0]
and [23:12]), and the stage reads pairs ``u`` and ``u+16`` of both blocks for
each of its units ``u``. For ``v`` from 0 to 7, words ``24 * slot + 3v`` to ``+
2`` hold pairs ``2v``, ``2v+1``, ``2v+16`` and ``2v+17``:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents
   * - ``3v``
     - pair ``2v`` in bits [23:0], bits [7:0] of pair ``2v+16`` in bits [31:24]
   * - ``3v + 1``
     - bits [23:8] of pair ``2v+16`` in bits [15:0], bits [23:8] of pair
       ``2v+17`` in bits [31:16]
   * - ``3v + 2``
     - pair ``2v+1`` in bits [23:0], bits [7:0] of pair ``2v+17`` in bits
       [31:24]

The first sample of a high pair (``2v+16`` or ``2v+17``) writes its low 8 bits
into word ``3v`` or ``3v+2`` and keeps its high 4 bits for the second sample's
write into word ``3v+1``. The stage reads the low pair's word, keeps its top
byte, and reads word ``3v+1`` for the high pair two cycles later. A sample enters
the transform as ``{x[11], x, 000}``.

The transform area holds the transform in place, then ``Y(k)`` at ``192 + k``, then
the inverse output ``{y[2n+1], y[2n]}`` at ``192 + bitrev6(n)``, and finally
the error words ``{e[2i+1], e[2i]}`` at ``224 + i``.

Workspace port A serves the transform's and the error step's reads, the echo
estimate's ``Y`` writes and the SRAM clear. Port B only writes, and samples are
written through it.


Frame processing
================

The top gives each channel a one-cycle ``frame_start`` every ``BLOCK_CYCLES``
cycles. Block ``b`` is transmit samples ``64b`` to ``64b+63``, counted from
reset, and receive samples likewise. A block is ready when all 64 samples of
both streams are in the rings, and it counts at a frame start if the ring
writes of its last samples came before the cycle in which ``frame_start`` is
high. Let ``L`` be the last processed block (-1 after reset) and ``W`` the
newest ready block.

* If no block is ready or ``W = L``, the frame is idle and nothing runs. The
  sticky ``underrun`` flag is set if a block has been processed since reset.
* If ``W = L+1``, the frame processes ``m = L+1``.
* If ``W = L+2``, the frame processes ``m = L+1``, unless ``frame_start`` comes
  ``BLOCK_CYCLES / 16 + 2`` cycles or more (130 at N = 2, 194 at N = 1) after
  the last ring write of block ``W``. It then processes ``m = W`` and sets the
  sticky ``overflow`` flag.
* If ``W > L+2``, the frame processes ``m = W`` and sets ``overflow``.

At the nominal rate and within the burst limit of *Dahlgren-EC interface*,
Samples, two blocks wait only when block boundaries fall at the frame starts,
and the newer one is then at most two sample periods old. That follows because
the older one was not ready at the previous frame start and no stream runs more
than two samples ahead of its rate. The frames then take both blocks in order,
one frame later than in step, and every block is processed. A newer block that
has waited four sample periods, or a third waiting block, can only come from
samples that arrive faster than one block a frame, and the frame skips to the
newest block so that the rings keep room.

A skipped block's transform is never computed, so its spectrum slot keeps the
``X`` of eight blocks before it until block ``m+8`` is stored there, and the
update of the skipping frame pairs the held signs with spectra one block out of
line. Cancellation is therefore worse for about eight frames after a skip, which
only input faster than one block a frame causes.

A processing frame has the following effects, in order.

1. Update, unless the frame's ``freeze`` is 1. For ``j`` from 0 to 7,
   ``W(j)`` is updated with ``X`` from slot ``(m-1-j) mod 8`` and the signs of
   the last processed block. The slot pair that holds slot ``m mod 8`` is
   updated first.
2. Transmit transform. ``X(m)`` is the channel forward transform of blocks
   ``m-1`` and ``m`` and is stored in slot ``m mod 8``. Block ``m-1`` is the
   stream's block before ``m``, processed or skipped. For ``m = 0`` it reads as
   zeros from the cleared ring.
3. Echo estimate ``Y`` from ``W(j)`` and slot ``(m-j) mod 8``.
4. Inverse transform, cancelled samples and error words. The 64 cancelled
   samples leave in sample order, one a cycle. The last cycle of the error
   step sets ``overrange`` if the block is out of range (see Overrange flag).
5. Error transform. Its signs are held for the next processing frame.

A constraint job on filter block ``j`` of a channel falls between the MAC of
one frame and the update of the next. It replaces ``W(j)`` by the constrained
block unless the channel's active ``freeze`` is 1, in which case the returned
words are discarded and ``W(j)`` is unchanged. Because the engine round trip is
slightly lossy, this keeps the coefficients of a frozen channel fixed.

The active ``step_shift`` and ``freeze`` are copied from the ``CONTROL``
register at each frame start, idle or processing. They change only between
frames.

Frame schedule
--------------

Every processing frame runs the same phases at fixed offsets from its frame
start (offset 0 is the cycle in which ``frame_start`` is high at the
partition's port).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Phase
     - N = 2
     - N = 1
     - SRAMs
   * - Update
     - 0 to 543
     - 0 to 543
     - coef, spectrum
   * - Transmit transform, ``X(m)`` stored during the split
     - 0 to 607
     - 0 to 607
     - work, spectrum
   * - Echo estimate, ``Y`` into the transform area
     - 608 to 879
     - 608 to 1,135
     - coef, spectrum, work
   * - Constraint fetch, in slot frames
     - from 896
     - from 1,152
     - one coef
   * - Inverse transform
     - 880 to 1,359
     - 1,136 to 1,615
     - work
   * - Error and cancelled samples
     - 1,360 to 1,423
     - 1,616 to 1,679
     - work
   * - Error transform and signs
     - 1,424 to 1,903
     - 1,680 to 2,159
     - work
   * - Constraint write-back, in slot frames
     - ends by 1,903
     - ends by 2,159
     - one coef
   * - Spare
     - 1,904 to 2,047
     - 2,160 to 3,071
     -

N is ``COMPLEX_MULTIPLIERS``. The fetch offset ``F`` is 896 at N = 2 and 1,152
at N = 1. The error transform starts when the last error word has been written,
because its input shift depends on all 64 errors.

The built channel starts each phase two cycles after its offset, or when the
phase before it ends if that is later. Every phase but one stays inside its
window. The error step runs to offset 1,431 (1,687 at N = 1), and its cancelled
samples leave at offsets 1,367 to 1,430 (1,623 to 1,686), up to eight cycles
past the end of the error window. The error transform waits for the step and
still ends well inside its own window. The partition's unit testbench measured
these spans at N = 2, in frame offsets counted as in the table above:

=============================  ================  ====================================
Phase                          Measured          Note
=============================  ================  ====================================
update                         2 to 519
transmit transform             2 to 431          two radix-2 stages per pass
echo estimate                  610 to 874
constraint fetch               897               port at 896, link words 901 to 964
inverse transform              882 to 1,257
error and cancelled samples    1,362 to 1,431    burst 1,367 to 1,430
error transform                1,433 to 1,800
constraint write-back          ends by 1,644     top's engine, 747-cycle round trip
=============================  ================  ====================================

Cycle budget
------------

A 128-point real transform is 224 operations (192 butterflies and 32 split or
merge steps) at two cycles each, 448 cycles. Each butterfly and merge step
writes two workspace words through port B, and one port B cycle in 16 is left
to the samples while the transform writes. Two samples arrive every 32 cycles
at N = 2, one transmit and one receive, which matches the sample rate, and the
4-entry FIFOs absorb the phase between them. The built transform issues one
read a cycle in groups of four and leaves 4 port B cycles in 16 to the samples
in its stage passes and 2 in 16 in its merge pass, so it ends well inside the
budgets below (Frame schedule gives the measured spans). The split of the transmit
transform runs at half rate, because the spectrum SRAM takes its writes on odd
cycles only while the update reads it on even cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Phase
     - Work
     - Cycles
     - N = 2
     - N = 1
   * - Update
     - 4 slot pairs x 64 bins, a read and a write of each coef SRAM per bin
     - 512
     - 544
     - 544
   * - Transmit transform
     - 384 stage cycles, 410 with sample cycles, then 64 bins at one every
       2 cycles
     - 538
     - 608
     - 608
   * - Echo estimate
     - 512 complex products on N lanes
     - 512 / N
     - 272
     - 528
   * - Inverse transform
     - 448 cycles, 478 with sample cycles
     - 478
     - 480
     - 480
   * - Error
     - 64 samples, one a cycle
     - 64
     - 64
     - 64
   * - Error transform
     - 410 stage cycles, then the split, which writes nothing
     - 474
     - 480
     - 480
   * - Phases in sequence
     - transmit, echo estimate, inverse, error, error transform
     - 1,810 / 2,066
     - 1,904 of 2,048
     - 2,160 of 3,072

The difference between the cycle counts and the phase lengths must cover the
pipeline latency of each step (two cycles of SRAM read, the multiplier's stages
and the write). The inverse transform has the least margin, 2 cycles. The error
phase and the error transform together have 6, because the error transform
waits for the last error word.

Sample rings
------------

A frame that processes block ``m`` reads transmit blocks ``m-1`` and ``m`` in
the first stage of its transmit transform and receive block ``m`` in its error
step. Every other slot fills with later samples. A block is released as soon
as no frame still to come can read it. The next frame takes the block after the
last processed one, or the newest when it will skip (see Frame processing), so
the transmit ring keeps the block before that one and the receive ring keeps
that one. The running frame also keeps its transmit blocks until its transform
has read them and its receive block until its error step has ended. After reset
the transmit ring keeps block -1, the cleared slot that the first transform
reads as zeros, until that transform has read it.

A sample waits in its FIFO while its slot still holds a kept block, and is
dropped, setting ``overflow``, only when its FIFO is full. While the first
transform stage reads the oldest transmit slot, a transmit sample of block
``m+3`` can follow it into that slot. Low pair ``u`` is free two cycles after
the stage's read data of unit ``u`` arrive, pairs 16 to 30 after the first read
of unit 15, and pair 31 after its own read.

The streams of a converter reach the channel with an offset, because sample
``k`` of one stream can arrive well before sample ``k`` of the other. Let
``d`` be the lead of the transmit stream in nominal sample periods, negative
when the receive stream leads. The limits come from the worst frame phase at
the nominal rate.

* Transmit ahead. The worst frame start falls just before the last receive
  sample of block ``m+1`` arrives, so the frame takes block ``m``. The
  transmit ring then holds ``m-1`` and ``m`` for the first stage, ``m+1``
  complete and up to 64 samples of ``m+2``, and ``d - 64`` samples of block
  ``m+3`` follow the first stage into the slot of ``m-1`` or wait in the FIFO.
  A lead of a whole block therefore needs no FIFO entry, and the FIFO and the
  first stage add about four and a half sample periods to it.
* Receive ahead. The frame keeps receive block ``m`` until offset 1,431 (1,687
  at N = 1). The worst frame start falls just before the end of transmit block
  ``m+1``, and by the end of the step the receive ring must hold ``m`` to
  ``m+3`` and the FIFO the rest. The step ends about 45 sample periods into
  the frame (35 at N = 1), so four slots hold a lead of about 128 - 45 sample
  periods, plus the FIFO, less the cycles in which the error transform leaves
  port B to the samples.
* A burst moves samples ahead of the nominal schedule and uses FIFO entries
  in the same way. With at most ``n + 2`` samples in any ``n`` sample periods
  the leads held fall by one sample period.

A sweep of the lead and the frame phase in the channel unit testbench, at both
values of ``COMPLEX_MULTIPLIERS`` (``make unit-sweep-channel-offsets``, run
record *Release 3.3*), gives these leads without a dropped sample:

=================  ==============  ==================  ===================
Lead               N               no bursts           groups of three
=================  ==============  ==================  ===================
transmit ahead     2               68.50               66.50
transmit ahead     1               68.33               66.33
receive ahead      2               88.00               86.00
receive ahead      1               97.42               95.42
=================  ==============  ==================  ===================

The sweep keeps both streams in step with their nominal schedules. A pause of
both streams in the same cycles only lets frames take the blocks that are
complete, and the streams resume with the same lead at another frame phase,
so the length of the pause does not count toward the lead. The burst
limit also lets the later stream gain a period at one block boundary, after
which frames take the older of two waiting blocks at every start. Without
bursts the first drops then come about a period lower, and with groups of three
a probe of that state at leads of 64 to 66 and 85 and 86 sample periods, over
the frame phase, dropped first at about the same leads as the sweep.
*Dahlgren-EC interface*, Samples, states 65 and 85 sample periods, at least one
period below every lead held. The channel unit test keeps
runs at and above those limits, with and without groups of three samples in
consecutive cycles and with two blocks waiting at every frame start, runs that
pause both streams, run them below the nominal
rate and move block ends across frame starts, the case of two complete blocks
before the first frame, and 270 frames past the wrap of the 8-bit block counts.

A sample index is counted from reset, so after a reset both streams must start
again from the same index. A dropped sample is not counted either, and the two
streams stay shifted by the samples dropped until the next reset.

Top
===

Superframe and slots
--------------------

``ec_frame_timer`` starts a 6,144-cycle superframe in cycle 512, two cycles
before T0 (Dahlgren-EC interface, section Reset), so that its strobes reach the
partitions from T0 on. By then every channel has left reset and cleared its
SRAMs (see Reset and SRAM clear). The superframe holds four engine slots of
1,536 cycles and spans three frames at N = 2 or two at N = 1. Slot ``s`` opens
at the channels at ``T0 + 1,536 s`` and serves channel ``s mod 4`` and filter
block ``(s div 4) mod 8``. Each channel therefore has one filter block
constrained every 6,144 cycles, and all eight every 49,152 cycles.

Channel ``c`` gets ``frame_start`` at
``T0 + ((1,536 c - F) mod BLOCK_CYCLES) + i * BLOCK_CYCLES`` for ``i >= 0``, so
that the slot of channel ``c`` opens at offset ``F`` of one of its frames.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - First frame start after T0
     - channel 0
     - channel 1
     - channel 2
     - channel 3
   * - N = 2
     - 1,152
     - 640
     - 128
     - 1,664
   * - N = 1
     - 1,920
     - 384
     - 1,920
     - 384

``frame_start`` and ``link_fetch`` pass through the same number of top
registers on their way to a partition, and the fetch reaches the partition at
offset ``F`` of its frame. The one exception is slot 0, which reaches channel 0
at T0, before its first frame. The channel is idle then, its coefficients are
the cleared zeros, and the write-back ends before its first frame starts.

Because the fetch follows the MAC and the write-back ends before the frame's
offset 1,904 (2,160 at N = 1), no update or MAC of a channel touches a filter
block between its fetch and its write-back. The link therefore needs no
arbitration.

Constraint engine
-----------------

At a slot start, if the channel's bit in ``SCHEDULE`` is 1,
``ec_constraint_engine`` sends ``link_fetch`` and ``link_block = j`` to the
channel. It takes the 64 words of ``W(j)`` on the up link, runs the constraint,
returns 64 words on the down link and counts the job in ``JOBS``. It has one 24
x 16 complex multiplier, ``ec_engine_multiplier``.

The four banks are used in pairs as ping-pong, with two reads from one pair and
two writes to the other in each cycle. A word goes to the bank of its pair
chosen by the parity of its address bits. The two words of a butterfly differ
in one address bit and so lie in different banks, and a 64-point stage takes 32
cycles. The split and merge steps pair bin ``k`` with bin ``64-k``, which share
a bank for 10 of the 31 pairs (``k`` = 2, 6, 8, 10, 14, 18, 22, 24, 26, 30).
These steps take 42 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step of a job
     - Cycles
   * - Receive 64 words
     - 64
   * - Merge, 6 inverse stages
     - 42 + 192
   * - 6 forward stages (taps 64 to 127 read as zero), split
     - 192 + 42
   * - Return 64 words
     - 64
   * - Pipeline latency, about 7 cycles for each of 14 steps
     - about 100
   * - Job
     - about 700

The round trip in the partition, from the first coefficient read to the last
write-back, is at most 1,008 cycles, from offset ``F`` to offset 1,903 (or
1,152 to 2,159), against the 1,536 cycles allowed. It leaves about 300 cycles
of margin over the job, and the engine is free well before the next slot.

Configuration and output
------------------------

``ec_config_decoder`` takes two-word packets on the ``cfg_*`` stream, answers
each on the ``rsp_*`` stream in order, and carries channel register accesses on
the register chain. The chain runs from the top into ``u_channel0``, then
through a top register into ``u_channel1``, ``u_channel2`` and ``u_channel3``
in turn, and back to the decoder. ``ec_output_stage`` registers the four
cancelled-sample streams beside the south edge.

Every signal between a partition and anything else (links, chain,
``frame_start``, cancelled samples) is registered in the top beside that
partition. No path runs from one partition into another.


Reset and SRAM clear
====================

The design has one clock and one synchronous reset, ``rst_n``. The top
registers ``rst_n`` twice and drives each partition's ``rst_n`` from that
register, and each partition registers it twice more. Every flop is reset
synchronously from its level's reset register. In both levels ``test_mode``
selects the ``rst_n`` port in place of the register, and the top drives each
partition's ``rst_n`` after its own select, so in test every reset pin follows
the ``rst_n`` port and never a shifting flop. Because a register behind a clock
gate is reset only while its gate is open, every gate in front of reset flops
is enabled while its reset is asserted.

Counting cycles as in Dahlgren-EC interface, section Reset, the top's flops
run from cycle 2 and the partitions' from cycle 4. A partition then writes
zeros to all addresses of its four SRAMs in 256 cycles, until about cycle 260,
and ignores ``frame_start``, samples and link traffic until the clear is done.
The top opens the configuration stream and sends its first fetch at T0, 512
cycles after it leaves reset, which leaves about 250 cycles of margin over the
clear.

In mode ``func`` the timing of ``rst_n`` ends at the pipe's first register.
Synthesis builds the top's select (``test_mode ? rst_n : stage[1]``) with the
consensus term ``rst_n & stage[1]``, which a timer follows from the port into every
partition's ``rst_n`` pin and the spine's reset loads, although with ``test_mode``
at 0 the select's output is ``stage[1]`` whatever ``rst_n`` does. It never moves
with ``rst_n`` either, since the term's gate meets a 0 from the select's other half
whenever ``stage[1]`` is 1. The top's constraints therefore set that path false in
mode ``func``, from the port through the select's output, which they find from a
partition's ``rst_n`` pin back through buffers. ``make own-reset-mux`` proves on the
synthesized netlist that the partitions' reset net equals ``stage[1]`` with
``test_mode`` at 0, and shows the proof failing with ``test_mode`` at 1. In mode
``shift`` the port path through the select is real and timed.

The minimum reset is 8 cycles. Number the edges from 1 at the first edge at
which ``rst_n`` is sampled low. A reset of ``L`` cycles holds the top's flops
in reset from edge 3 to edge ``L + 2`` and the partitions' flops from edge 5 to
edge ``L + 4``. At edge ``L + 3`` the top's registers beside the partitions
load the partitions' outputs again, and these must already be at their reset
values, which they are after edge 5, so ``L`` must be at least 3. Every other
pipeline and handshake has its valid or state bits reset directly. The 8-cycle
minimum leaves a margin of five cycles over that bound.


Scan
====

Every flop becomes a scan flop in the layout, and the RTL ties ``scan_out`` to
0 and leaves ``scan_in`` unread. Each partition has two chains. The top has
eight chains, each running through a share of the top's flops and then through
one of the eight partition chains, with a lockup latch where a chain leaves a
partition.

Mode ``func`` times ``clk`` at 7.35 ns. Mode ``shift`` times the same port at
40 ns (25 MHz) with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` and
``test_mode`` reach every flop, clock gate and reset select through buffers
alone and are not registered. The clock gates are ``sg13g2_slgcp_1`` behind
``ec_clock_gate``, with ``scan_en`` on the test enable, which opens all gates
while the chains shift.

The spare flops (see Spare cells) are scan flops of the same kind, stitched
into the nearest chain with their data inputs tied low. Their reset pins
follow ``rst_n`` in test, so ``rst_n`` must stay high while the chains shift.


Floorplan
=========

The die is a rectangle. ``u_channel0`` (north-west) and ``u_channel1``
(south-west) lie west of a central north-south spine, ``u_channel3``
(north-east) and ``u_channel2`` (south-east) east of it, and the chain runs 0,
1, 2, 3 without crossing. The master ``ec_channel`` has its spine side on the
west. The south partitions are placed MY (west) and R0 (east), and the north
partitions are turned over in y as well, R180 (west) and MX (east), so that
each partition's clock tap and link pins face the spine and the link pins of
all four meet at the die's waist. The channel between the two partitions on a
side is at most 40 um. Samples of channels 0 and 1 enter on the west edge and
those of channels 2 and 3 on the east edge. The cancelled samples, the
configuration streams and the clock port are on the south edge at the spine.

.. list-table:: Placement of the macros (release 2.0)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Instance
     - Origin x, y (um)
     - Orientation
     - Pins face
   * - ``u_channel0``
     - 45.20, 1,010.20
     - R180
     - spine (east)
   * - ``u_channel1``
     - 45.20, 45.20
     - MY
     - spine (east)
   * - ``u_channel2``
     - 1,975.28, 45.20
     - R0
     - spine (west)
   * - ``u_channel3``
     - 1,975.28, 1,010.20
     - MX
     - spine (west)
   * - ``u_engine.u_bank0.u_macro``
     - 1,348.80, 1,871.10
     - R0
     - south
   * - ``u_engine.u_bank1.u_macro``
     - 1,348.80, 1,689.66
     - R0
     - south
   * - ``u_engine.u_bank2.u_macro``
     - 1,348.80, 362.88
     - MX
     - north
   * - ``u_engine.u_bank3.u_macro``
     - 1,348.80, 181.44
     - MX
     - north

Partition
---------

The partition follows its data flow. ``u_coef_even`` and ``u_coef_odd`` lie
side by side along the north edge with their pins facing south. ``u_spectrum``
lies below them, mirrored so its pins face north, and the MAC and update
datapath fills the band between the three. ``u_work`` lies along the south edge
with its pins facing north, and the transform fills the band between it and the
back of ``u_spectrum``. The link port and chain node sit at the spine end of
the upper band, the sample FIFOs at the outer end, and each SRAM capture
register in one of the two rows beside its read pin. The flow fixes the capture
registers there through global placement and design repair, so that no read net
needs a buffer (run record *Buffers at SRAM read pins*). Halos are 20 um, wider
where pin access needs it. The partition routes on Metal1 to TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Width (um)
     - Height (um)
     - With halos (um²)
   * - 256x48 (two, side by side)
     - 596.48
     - 118.78
     - 198,900
   * - 256x64
     - 784.48
     - 118.78
     - 130,900
   * - 2P 256x32
     - 702.83
     - 136.97
     - 131,500

The width is set by the coefficient row. Two 596.48 um macros with 20 um at
each side and between them need 1,252.96 um. The partition is 1,270 um wide.
The macro rows with their halos are 494.5 um high, which leaves about 315 um
for the two logic bands in a first estimate of 810 um. The first estimate,
1,270 x 810 um, holds the macros with their halos (461,300 um²) and about
318,000 um² of cells at 56% utilization, about 20 um² a cell for 16,000 cells.

The core is sized so that cells take 56% of the area outside the macros and
their halos::

    height = (461,300 um² + synthesized cell area / 0.56) / 1,270 um

The synthesized channel of release 2.0 has 27,901 cells in 387,354 um² (two
three-product complex multipliers, RTL freeze of release 2.0), so the core is
1,253.28 um wide (2,611 sites) and (387,354 / 0.56 + 461,315) / 1,253.28 =
920.0 um high, 244 rows or 922.32 um. With the pin margins the partition
measures 1,273.44 x 945.00 um (1.2034 mm²). Release 1.0 to 1.4 had 29,830
cells in 414,618 um², 254 rows and 1,273.44 x 982.80 um (1.2515 mm²), so the
partition is 37.80 um lower and 3.8% smaller. The floorplan script takes the
height from this formula and the synthesized netlist, and the run record
*Channel placement* gives the steps.

The outline is frozen at 250 rows (945.00 um) in the mission grade and 253 rows
(956.34 um) in the speed grade. The core still takes the rows that the formula
gives, and the rows that it does not need stand as margin on the north and
south sides, which carry no pins, at least one row on each side. The sample
rings of release 3.2 bring the synthesized channel to 28,312 cells in 391,199
um² (245 rows, margins of 2 and 3 rows) in the mission grade and 29,126 cells in
400,457 um² (249 rows, 2 rows each side) in the speed grade. The floorplan stops
when the core would need more rows than the outline holds.

Spine and die
-------------

The spine holds the engine, its four banks, the configuration decoder, the
output stage and the link registers. It is laid out from the data flow, and
its first rule is that no bank stands between the partitions' link pins and
the engine.

The master's link and chain pins lie at y = 561 to 768 um of its 945.00 um
height, and its ``cancel_*``, ``rst_n``, ``frame_start`` and test pins at y =
189 to 329 um. With the north partitions turned over, the link and chain pins
of all four enter the spine between y = 606 and 1,394 um, at the die's waist.
The banks stand in pairs at the spine's ends, outside that band, with their
pins facing the waist:

* ``u_bank0`` and ``u_bank1`` at the north end, R0, ``u_bank0`` against the
  core's north edge,
* ``u_bank2`` and ``u_bank3`` at the south end, MX, ``u_bank3`` directly above
  a band of 150 um at the core's south edge, which holds the configuration
  decoder, the output stage, the south pins' buffers and the trunk's first
  buffer.

Each bank's read data goes into capture registers in the three rows beside its
pins, held there by a placement region of the bank's width, together with the
bank's read-pending register and capture clock gate. Within the region each
capture register stands at its read pin, as in the partition. The bank's access
and the wire to the engine then fall in different cycles. The two banks of a pair stand
at least two halos and five rows apart, 62.66 um on the row grid, so the outer
bank's capture rows lie between them. Legalization keeps every other cell out
of a region, and the further rows of the gap hold the diodes and buffers of the
outer bank's pins. Without those rows they were moved below the bank, and 132
of its nets crossed it twice. The engine and the link registers take the band
between the inner banks' halos, y = 501.66 to 1,669.66 um, 636.64 um wide, or
0.744 mm² (0.792 mm² up to release 1.4).

The band is sized from the spine's cell area, not from the banks' positions.
Release 1.0 placed and routed 287,572 um² of spine cells, hold buffers
included. In the band they would take 36%, with the south band and the capture
rows left over for the decoder and output stage. At placement the band holds
243,897 um² of the spine's 259,207 um², 30.9% of its free rows, as the run
record *Spine at the bank's width* gives. In release 2.0 the band is 76 um
shorter, twice the partition's loss, and at the first placement it holds
239,091 um² of the spine's 256,870 um², 32.3% of its rows (31.8% in
release 1.4).

A bank with 20 um halos and the partitions' 10 um halos sets the spine's width,
596.48 + 2 x 20 + 2 x 10 = 656.48 um, 656.64 um on sites. That leaves a 30 um
routing channel without rows on each side of every bank. Each outer bank faces
the back of its inner bank, so its address, write data, control, captured read
data, clock and scan nets (about 111) pass the inner bank, with the north
partitions' ``cancel_*``, ``rst_n`` and test nets (about 25 a partition) and
the top's scan segments beside them. That is 160 to 200 nets against 248
Metal2 and Metal4 tracks in the two channels and 261 TopMetal1 tracks over the
bank on its 2.28 um grid, of which the power straps take about a third. Nothing else
blocks TopMetal1 over the banks, so it stays free for the outer bank's bus.
The global route of each run reports the nets that cross each bank on every
layer, beside and over it (``route.bank_crossings.rpt``). In release 1.1, 123
nets pass the inner north bank and 211 the inner south bank, which also carries
the south ports' nets. TopMetal1 over a bank carries at most 63 of them.

The partitions stand 45.2 um from the die edges, so that the outer rows hold
the buffers of the sample ports. The die is then

* width: 2 x (45.2 + 1,273.44) + 656.64 = 3,294.24 um,
* height: 2 x (45.2 + 945.00) + 20 = 2,000.4 um, 2,003.40 um on rows,

or 6,599,680 um² (6.600 mm²), 3.6% smaller than the 6,848,725 um² of releases
1.1 to 1.4 (2 x (45.2 + 982.80) + 20 = 2,076.0 um, 2,079.00 um on rows) and
9.2% smaller than release 1.0.

Release 1.0 placed the banks as two facing pairs at 0.36 and 0.70 of the die's
height with every partition unmirrored in y. The engine then drew 465 to 745
nets across each bank's rows, and the spine needed a 100.8 um routing gutter on
each side of the banks, 858.24 um in all, for a die of 3,495.84 x 2,079.00 um
(7.268 mm²). The run record *Top routing and the spine's width* gives those
trials.

Both levels read every SRAM view from the kit's SRAM library, as sign-off
does. The flow platform's copies of the 256x48 and 256x64 timing views give
the read-data pins a capacitance limit of 6.4e-14 pF, a slip of units for the
0.064 pF of the kit's views, and releases 1.0 and 1.1 built the channel on
them, with an ``sg13g2_buf_1`` beside each of its 160 read-data pins.

Logic stands only in the spine and beside the sample pins. At the top the
logic rows are the spine's rows between the partitions' halos, less the banks
and their halos, and the rows at the outer edge beside each partition's sample
pins, from 30 um below to 30 um above them, where the sample ports' buffers and
diodes stand. Hard placement blockages close the rest of the ring around the
partitions, whose rows hold only fill.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. A full group holds

* two ``sg13g2_inv_1``, two ``sg13g2_nand2_1`` and two ``sg13g2_nor2_1``,
* one ``sg13g2_mux2_1``, one ``sg13g2_a21oi_1`` and one ``sg13g2_buf_4``,
* one ``sg13g2_sdfrbpq_1``, the scan flop that the design uses,
* three ``sg13g2_tielo``, which tie the 18 logic inputs low at a fanout of at
  most 8.

The cells of a group stand side by side in one row, 44.16 um long and
166.9 um², each tie beside its loads. Where a row is shorter, as in the
sample-port bands at the top, the group takes two rows of half that length.
Logic outputs are left open.

The floorplan records the level's port bands, the rows where only port buffers
and diodes stand. At the top these are the four sample bands between the die
edge and each partition (``samples_u_channelN``). The channel has none, because
its sample pins face the rows of the sample streams, which hold logic like any
other row. A group whose centre lies in a port band holds no flop, since its
clock, reset and scan nets would come from the spine across a partition. A
band keeps the flop only where a reason is written for it in the spare
script's list of band flops, which is empty in release 2.1. The remaining
cells, the ties and the reach rule stay as for every other group.

A reduced group leaves out the second inverter, NAND and NOR and one tie: nine
cells, 36.96 um and 139.7 um², with one gate of every type and the flop. At
insertion the flow plans the full grid and works out the spares' share of the
level's cell area. A level whose full groups would take more than 2.8% takes
reduced groups on a grid planned for them, so that a smaller cell area is met
with smaller groups, not fewer. The choice is recorded in the database, and the
floorplan check accepts only the recorded contents. In release 2.0 the channel
keeps full groups (1.31% planned) and the top takes reduced ones (3.41%
planned with full groups).

The groups are placed after the first global placement, before the scan chains
are stitched and before the clock tree is built. A grid fitted to the level's
rows keeps every point of the logic rows within 120 um (x plus y) of the
nearest cell of a group. It is planned on the rows' centre lines, 2 um inside
the limit, and each rectangle of rows gets the staggered pattern with the
fewest groups, which is then thinned where groups overlap. At the top one
group is a member of each outer bank's capture region, ``u_bank0`` and
``u_bank3``, and no other group stands in a region.

Every other spare flop is a full member of the level:

* its data input is tied low, and it is stitched into the nearest chain,
* its clock pin joins the level's ungated clock root, ``clk``, before the tree
  is built, so that the tree clusters and balances it as any other sink,
* its reset pin joins the output of the reset select, the net that equals
  ``test_mode ? rst_n : reset register``. The other flops reset through their
  data inputs and keep the pin tied high. In shift the pin follows ``rst_n``,
  which stays high, so the chains shift through the spare flops.

Of the nets that equal the select, the one nearest the reset register is
taken, so that at the top the spares' load stays off the copies that drive the
partitions' ``rst_n``. Every spare cell's name begins with ``spare_``, followed
by the group's number. The groups are held in place and are kept from buffer
removal, repair and sizing, the flops once the tree is built. They are left out
of the hold-buffer figure. Each level lists its groups with their places,
region, band, contents, flop clock source, reset net and scan input, and the
reach over the logic rows, in ``reports/final.spares.rpt``. The floorplan check
fails on a flop in a port band's group without a written reason, and on a
database that records no port bands (``make check-spare-band-fault-dahlgren_ec``
shows it failing).

.. list-table:: Spare groups (release 2.1)
   :header-rows: 1
   :widths: 22 14 28 36

   * - Level
     - Groups
     - Area
     - Farthest row point from a group's cells
   * - ``ec_channel``
     - 34 full
     - 5,675 um², 1.23% of the cells at placement, 1.19% final
     - 113.9 um (137.8 um from a group centre)
   * - ``dahlgren_ec``
     - 48 reduced, 4 of them in sample bands without a flop
     - 6,452 um², 2.48% of the cells at placement, 2.37% final
     - 117.9 um (138.9 um from a group centre)

The floorplan check judges the share at placement, before the tree and the
repairs add their cells, against the range of 1% to 3%. The spare report also
gives the distance of every logic row point to the nearest group centre as
percentiles and a histogram (at the top, 90% of the points lie within 117.2 um
of a centre). The reach rule stays measured to a group's nearest cell, because
a rule on the centres would need about 1.4 times as many groups. In release 1.2
to 1.4 the top had 48 full groups, 2.97% of its cells at placement.

Clock tree
==========

The clock is an H-tree of placed buffers and fixed routes. The trunk runs from
``clk`` on the south edge up the spine centre to the H centre. The bar runs on
TopMetal2 west and east to the spine edges, and the legs run on TopMetal1 north
and south to the four taps at the partitions' ``clk`` pins, at mid-height of
their spine sides. Buffers are equal in size and load at each level, so the
taps arrive within 60 ps of each other at both corners. Each partition builds a
gated tree from its tap, and its root buffer stands at the partition's ``clk`` pin,
on the free site nearest it, because a timing view lumps the wire from the pin to
the root into one pin capacitance. In the mission grade the partition's tree is
built for skew alone, without timing the data paths: timed against them, the builder
tried skew on purpose, kept none, and took nine levels where eight serve, 0.11 mW more
of the channel's workload power. Its leaves aim at a slew of 100 ps at the registers,
the slew that the timed trees reached, and well inside sign-off's 150 ps at typical;
at the libraries' own aim of 83.6 ps the untimed tree took ``sg13g2_buf_8`` for most
leaves. The speed grade keeps the timed tree, since its skew limit of 0.25 ns is tight:
untimed, the speed channel's registers spread over 0.27 ns instead of 0.16 ns (1% to
99% of them), and the skew across the domain read 0.311 ns. The spine's tree starts at the H centre and is
delayed to the partitions' mean register arrival at both corners.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Insertion at the slow corner
     - ns
   * - ``clk`` port to the H centre
     - 0.9
   * - H centre to a tap
     - 0.6
   * - Tap to a partition flop
     - 1.6
   * - Total, against the 5.1 ns limit
     - 3.1

Skew across the domain stays under 0.7 ns in the mission grade and under
0.25 ns in the speed grade. Port registers of both levels stay within 300 ps
of their level's mean clock arrival, because port budgets count from it. Every
SRAM clock pin is clocked about 0.3 ns ahead of its capture registers, because
the read path is the tightest and the address path has time to spare. In the
routed channel each SRAM clock pin lies within 0.05 ns of the registers' mean
arrival less 0.3 ns at the slow corner.

In the channel, the SRAM clock pins stay off the net while the register tree is
built. Each SRAM then gets a feed buffer that drives nothing but the buffers of
its clock pins, one beside each pin. The feed stands beside the driver of an
ungated tree net, so that net takes one input and no long wire. The tree stage
tries the best-ranked tree nets with the feed's load in place and keeps the one
whose SRAM arrival comes nearest the target, counting what the load delays the
net's other sinks and 0.1 ns for each millimetre of branch. It also compares the
mean arrival of each clock gate's registers with the channel's mean and moves a
gate whose group stands more than 0.06 ns off, half the tree builder's skew
bound, to another tree net or behind a delay cell. The ECO stage sizes the
feeds and buffers again on extracted wires for every pin more than 0.025 ns
off, and again after its reroute, up to two rounds. The tree, clock, route and
ECO stages write ``reports/STAGE.sram_clocks.rpt`` with the pins and the gate
groups.

The trunk runs on TopMetal1 over the south pair of banks. Its first buffer
stands in the south band and its second halfway to the H centre, in the engine
band above ``u_bank2``. Turning the north partitions over moves their taps by
less than 4 um, since the ``clk`` pin lies at mid-height, so the legs keep
their lengths. A bank root beside the H centre drives one buffer for each bank,
placed in that bank's free rows beside its clock pin. The root is fed from the
spine's delay chain at the latest point that is early enough and delayed from
there, so the banks are clocked about 0.3 ns ahead of the spine's mean
arrival.

Every spare flop's clock pin joins its level's ``clk`` net before the tree is
built, so the tree builder clusters and balances it with the level's other
ungated sinks. Up to release 2.0 this took the spine's tree out to a spare flop
in each sample band, 1.3 to 1.9 mm from the spine on TopMetal2. Since release
2.1 those groups hold no flop, and the spine's tree stays in the spine.

The spine's tree is delayed to the partitions' mean register arrival at both
the slow and the fast corner. That mean is the tap's arrival plus the
partition's own latency, which is the midpoint of its view's clock paths at the
tap's slew plus the registers' offset from that midpoint. The abstract stage
records the offset for each corner beside the view (``ec_channel_CORNER.clock``),
because the view's earliest clock path ends at an SRAM clock pin, 0.3 ns ahead
of the registers. The clock stage builds a chain ahead of the spine's root one
cell at a time. Each step takes the clock buffer or delay cell that most
reduces the larger of the two corners' misses, each as a share of that
corner's target, and the chain ends when no cell reduces it. The ECO stage
swaps the chain's cells on extracted wires by the same measure.


Timing budgets
==============

SRAM read path
--------------

An SRAM's clock-to-output at the slow corner is 5.26 to 5.50 ns, about 5.8 ns
with the 5% derate. The period of 7.35 ns less 0.22 ns of setup uncertainty and
the capture flop's setup leaves about 1.2 ns for the wire, which is why read
data goes into its capture register with no logic in between. Clocking the
macro 0.3 ns early adds that much to the margin.

Logic stages
------------

Every other stage has about 6.3 ns for logic after clock-to-output, setup,
uncertainty and derate. The 24 x 16 multipliers with the 44-bit accumulate take
three pipeline stages.

Port budgets
------------

Partition ports have 4.4 ns of input and output delay (60% of the period),
counted from the partition's mean clock arrival. The ``-min`` delay is 0,
except on ``tx_*`` and ``rx_*``, where it is -0.4 ns. A partition path from a
pin to a flop or from a flop to a pin has 7.35 - 0.22 - 4.4 = 2.73 ns. On the
top side, a wire from a partition pin to a spine register has the 4.4 ns less
the flop's setup and the port register's 0.3 ns offset, about 4.0 ns.

A path from one partition into another would leave 7.35 - 0.22 - 2 x 2.73 =
1.67 ns for up to 850 um of wire, OCV and hold delay cells, which does not
close. This is why every crossing goes from a partition to a spine register.

The top's sample ports feed the partitions' outer pins directly, so their top
budgets and the partition's 4.4 ns leave the wire from the die edge to the
partition pin 0.4 ns for ``rx*`` (4.0 ns outside) and 1.5 ns for ``tx*`` (2.9
ns outside). The outer side of each partition lies at the die edge for this
reason. With the top's minimum input delay of 0, a sample can change up to 0.2
ns before the clock of its capturing flop when that clock is late under OCV, so
the partition's -0.4 ns minimum makes it hold these inputs itself.

Hold between partition and spine registers, which take their clocks from
different points of the tree, is fixed on the receiving side of the top, and
hold buffers must stay under 10% of the cell area.

Every input port of the top but ``clk`` drives exactly one buffer, placed on
the free site nearest its pin before the first placement and held there
(``sg13g2_buf_8`` for ``rst_n``, ``sg13g2_buf_2`` for the others). No port then
carries more than a few rows of wire, which a timing view's lumped pin can
stand for. Up to release 1.4 placement repair buffered some ports far inside
the die, and ``scan_in[0]``, ``[1]``, ``[6]`` and ``[7]`` carried 0.07 to
0.10 pF of wire, up to 820 um, to their first buffer. The floorplan check
requires every input's buffer within 50 um of its pin.

Timing views
------------

A chip is integrated on the top's Liberty views, and the top is signed off on
the channel's. A view must therefore bound flat timing: at every partition pin
of all four copies and at every top port, in modes ``func`` and ``shift`` at the
slow and fast corners, the level above timed on the view gives a setup and hold
slack no larger than flat timing gives, within 2 ps for table interpolation,
and no more than 20 ps smaller. Where the port budgets of the two timings count
from different registers, the difference is taken out first.

Views are written after sign-off, from its netlist and extraction, in sessions
with one corner loaded. Check arcs carry the 5% derates on the inside clock and
data, and delay arcs carry none, because the level above derates a view's delay
arcs but not its checks. Both kinds are tables in the slew at ``clk`` and at the
data pin or load, so each copy is looked up at its own slews. A view pin is one
lumped capacitance, which gives the driver of a long port wire more delay than
the wire does, so the top's input and clock arcs are moved by that difference
for the hand-off driver, ``sg13g2_buf_4``.

The views of mode ``func`` hold ``test_mode`` at 0 and leave ``scan_en`` free;
those of mode ``shift`` hold both at 1, so that the reset bypass of test has
arcs. The flow's own views, written by the layout's scripts from the final
database, stay as they are, because the top's layout reads them.

Repair margins
--------------

Each stage of the layout repairs against a margin that covers the error of the
wire model it times with. Placement and the clock stage time on placement
estimates, the route stage on estimates from its global routes, and the ECO
stage on the flow's own extraction. The margins were measured on release 3.0's
final layouts of both levels and both grades, timed four times in the same
timer: with each stage's estimate and with sign-off's extraction at the same
corner and mode. The error at an endpoint is the estimate's slack less sign-off's,
so a positive error is optimistic. The sample is the 20 worst endpoints of each
path group by sign-off's slack, since the mission top has no endpoint within
0.3 ns of zero. A group's margin is its largest optimistic error plus the
standard deviation of its errors, at least 25 ps, taken over both grades. Setup
margins come from mode ``func`` at the slow corner, hold margins from the fast
corner in either mode.

The groups are named by the endpoint's unit and the path's start, in this order:
reset (recovery and removal, and paths from ``rst_n`` or ``u_reset_pipe``),
ports, SRAM reads, SRAM writes or banks, the partition's pins at the top, then
the unit of the endpoint. The top's ports and reset groups keep 0.3, 0.15, 0.15
and 0.3 ns of setup at the four stages. Their measured errors are small, but the
top's ``rst_n`` port path read 0.09 ns worse at sign-off than in the flow, and
the port budgets are timed against another reference register in sign-off than
in the flow, which this measurement does not reach.

The channel's SRAM wrappers group keeps 0.059 ns of hold at the ECO stage, from
a second sample on release 3.3's first mission layout. There the flow's
extraction read the capture rows up to 0.045 ns optimistic at fast, and one
scan input of the spectrum capture row ended at -0.0065 ns at sign-off after
0.031 ns in the flow (run record *Release 3.3*).

.. list-table:: Channel margins by group and stage, ns
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Path group
     - Place setup
     - Clock setup
     - Route setup
     - ECO setup
     - Route hold
     - ECO hold
   * - error
     - 0.358
     - 0.358
     - 0.538
     - 0.025
     - 0.089
     - 0.032
   * - link
     - 0.835
     - 0.835
     - 1.515
     - 0.046
     - 0.089
     - 0.038
   * - MAC
     - 0.050
     - 0.050
     - 0.269
     - 0.025
     - 0.097
     - 0.032
   * - multipliers
     - 0.062
     - 0.062
     - 0.324
     - 0.025
     - 0.034
     - 0.025
   * - other
     - 0.179
     - 0.179
     - 0.391
     - 0.025
     - 0.065
     - 0.047
   * - ports in
     - 0.047
     - 0.047
     - 0.109
     - 0.025
     - 0.060
     - 0.028
   * - ports out
     - 0.243
     - 0.243
     - 0.507
     - 0.037
     - 0.025
     - 0.025
   * - reset
     - 0.036
     - 0.036
     - 0.253
     - 0.036
     - 0.102
     - 0.034
   * - samples
     - 0.250
     - 0.250
     - 0.622
     - 0.025
     - 0.033
     - 0.025
   * - sequencer
     - 0.094
     - 0.094
     - 0.291
     - 0.025
     - 0.096
     - 0.038
   * - SRAM reads
     - 0.030
     - 0.030
     - 0.026
     - 0.025
     - 0.025
     - 0.025
   * - SRAM wrappers
     - 0.749
     - 0.749
     - 0.602
     - 0.039
     - 0.082
     - 0.059
   * - SRAM writes
     - 0.276
     - 0.276
     - 0.739
     - 0.025
     - 0.117
     - 0.034
   * - transform
     - 0.232
     - 0.232
     - 0.580
     - 0.025
     - 0.083
     - 0.034
   * - update
     - 0.147
     - 0.147
     - 0.650
     - 0.025
     - 0.034
     - 0.026

.. list-table:: Top margins by group and stage, ns
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Path group
     - Place setup
     - Clock setup
     - Route setup
     - ECO setup
     - Route hold
     - ECO hold
   * - banks
     - 0.673
     - 0.673
     - 0.386
     - 0.047
     - 0.192
     - 0.025
   * - engine
     - 0.108
     - 0.108
     - 0.207
     - 0.025
     - 0.041
     - 0.025
   * - partition to spine
     - 0.155
     - 0.155
     - 0.522
     - 0.065
     - 0.105
     - 0.025
   * - ports
     - 0.300
     - 0.150
     - 0.150
     - 0.300
     - 0.195
     - 0.029
   * - reset
     - 0.300
     - 0.150
     - 0.150
     - 0.300
     - 0.115
     - 0.026
   * - spine
     - 0.258
     - 0.258
     - 0.582
     - 0.025
     - 0.062
     - 0.034
   * - spine to partition
     - 0.522
     - 0.522
     - 0.460
     - 0.025
     - 0.026
     - 0.025
   * - SRAM reads
     - 0.031
     - 0.031
     - 0.073
     - 0.025
     - 0.025
     - 0.028

The placement and global-route estimates stray far from sign-off on a few long
nets, and most on paths with time to spare: the channel's link group at the speed
grade is 1.18 ns optimistic on global routes at an endpoint with 2.86 ns of slack.
The flow's extraction is within 0.065 ns in every group. A stage's repair
therefore puts each endpoint's own group margin on its paths, so that a large
margin costs nothing where the slack is large.

Setup repair works on mode ``func`` at the slow corner alone, the scene that
binds. The fast corner and mode ``shift`` are checked after it, and a stage
stops if an endpoint there is under its margin. Setup repair runs only where an
endpoint is under its margin, once at placement. After placement it runs in up
to three rounds, changes a few cells at a time where every endpoint is within
0.1 ns of its margin, and relaxes the endpoints that meet their margins by less
than 0.5 ns by 0.1 ns while it runs, because the repair aims up to 1.5% of the
period beyond each margin for the wires to come. A larger relaxation lets a round
give away slack that the next round must win back. After placement setup repair
keeps the buffers of earlier repairs, since a buffer that it took out left the design
buffers below it on another net than the one that they split. The ECO stage routes
and extracts its setup and design changes before hold repair, and repairs setup once
more where the routed changes leave an endpoint under its margin.

Hold repair works at both corners in both modes at the ECO stage alone, on the
extraction, against each endpoint's hold margin, and pads no endpoint that meets it.
The route stage's hold margins are measured but not used, since hold repaired on
global routes took twice the cells that the ECO stage needs. Hold repair keeps each
setup endpoint's own margin as a path margin while it inserts cells, so that a hold
cell never takes a path under its setup margin. The repair times the wires of its
own cells on estimates, and before an SRAM data pin, whose hold time falls with a
slower edge, a routed cell read up to 30 ps more slack than the repair saw. After
each hold repair the changes are routed and extracted, and a series of hold cells
(from a head cell to one whose output leaves the chain) is taken out unless a path
through it, less the series' own delay, misses by more than 2 ps the margin of an
endpoint that the repair listed under it. The 2 ps cover the difference between this
extraction and the final one, and such a path keeps all but 2 ps of its margin.
A cell that the buffer removal keeps, such as one behind a port buffer, is taken
out by moving its loads to its input net. Up to three rounds repair what is left
under a margin and take back again.

Each repair reaches only what caused it. While setup repair runs, every cell that
lies on no path to an endpoint under its margin, and every net whose driver lies on
no such path, is marked dont_touch, so that the repair cannot size cells on paths
with time to spare or rebuild buffer trees that no late endpoint needs. A net
driven from such a path stays open, so that a buffer can take its other loads off
it. After placement, design repair works only on the nets that its snapshot lists
over or near a limit. The nets of the ``scan_en`` and ``test_mode`` buffer trees
are open to it only where they are over a slew, capacitance or fanout limit, since
both modes hold them constant. Design repair at placement builds every other
buffer tree of the level and is not held otherwise. The top's setup repair prices 1%
of the period at 10% of the area, since at the default price it took back every
step on the speed grade's reset paths into the partitions.

Every repair lists each cell that it adds or resizes with the endpoint or net
that caused it and that endpoint's slack before the repair, and ``make
own-repair-paths`` holds each cell to that cause on the final layout. A buffer
that the timing repair takes out of one tree and reuses in another keeps its
name, so a buffer whose driver, up through other buffers, changes in a repair
is listed as that repair's cell. Design repair sharpens the edges of nets that
touch or run over a block, and of nets ahead of reset pins, as well as mending
slew, capacitance, fanout and length, so its snapshot lists these nets too. Nets
that reach a clock pin are nobody's cause.


Speed grade
===========

The speed grade runs each pair at 4.6875 MS/s, the clock divided by 32, with
the same block of 2,048 cycles, so its clock is 150 MHz (6.667 ns). It is a
second implementation of the same RTL and the same modules, instances, ports,
modes and port names. Nothing in the RTL is selected by grade. You build it
with ``make GRADE=150``, which writes to ``build/150`` and signs off with the
configurations ``ec_channel-150`` and ``dahlgren_ec-150``. The mission grade
at 136 MHz keeps ``build``, ``ec_channel`` and ``dahlgren_ec``.

Constraints
-----------

Both grades read the same constraint files. The functional files take the
period and the partition's spine-side budget from the environment variable
``GRADE``, which make exports and the speed grade's sign-off configurations
set. The hand-off copies are written with the grade's figures resolved, so
they load alone. The shift clock stays at 25 MHz, the uncertainty at 220 ps
for setup and 50 ps for hold, and the derates at 5%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - Mission grade
     - Speed grade
   * - ``clk`` period in ``func``
     - 7.35 ns
     - 6.667 ns
   * - Partition spine-side ports, input and output delay
     - 4.4 ns
     - 4.0 ns
   * - Partition sample inputs (``tx_*``, ``rx_*``)
     - 4.4 ns
     - 4.4 ns
   * - Top port delays
     - rx 4.0, tx 2.9, cfg and rsp 3.7, cancel 3.3 ns
     - the same
   * - Die goal of the top
     - 6,600,000 um²
     - 6,675,000 um²
   * - Outline goal of the partition
     - 1,203,500 um²
     - 1,218,000 um²

Budgets at 6.667 ns
-------------------

The top's port delays keep the requirements' absolute figures, counted from
the mean clock arrival as in the mission grade, because the converter and the
MAC interface do not change with the grade. The partition's spine-side ports
take 60% of the period, 0.6 x 6.667 = 4.0 ns. The sample inputs keep 4.4 ns,
because the top's 4.0 ns of receive delay and the die-edge buffer and its wire
come ahead of them, and 4.0 ns would leave those nothing.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path, slow corner
     - 136 MHz
     - 150 MHz
   * - SRAM read into its capture register (clock-to-output 5.78 ns
       derated, 0.22 ns uncertainty, about 0.1 ns setup, macro clocked
       0.3 ns early), left for the wire
     - 1.55 ns
     - 0.87 ns
   * - Register to register, after clock-to-output, setup, uncertainty
       and derate, left for logic
     - about 6.3 ns
     - about 5.6 ns
   * - ``rx*`` pin to its first register (period - 4.0 - 0.22)
     - 3.13 ns
     - 2.45 ns
   * - Mean clock to a ``cancel*`` pin (period - 3.3 - 0.22)
     - 3.83 ns
     - 3.15 ns
   * - Partition pin to register, spine side (period - 0.22 - budget)
     - 2.73 ns
     - 2.45 ns
   * - Partition sample input to register (period - 0.22 - 4.4)
     - 2.73 ns
     - 2.05 ns
   * - Die edge to partition sample pin, ``rx*`` / ``tx*``
     - 0.4 / 1.5 ns
     - 0.4 / 1.5 ns

Release 2.1's routed layouts timed at 6.667 ns miss setup by 0.531 ns in the
channel and 0.005 ns at the top, in 48 path groups of the channel (run record
*Release 3.0*). Synthesis and repair against 6.667 ns close them with the same
floorplan rules and SRAM capture rows, so the speed grade has no pipeline
stage of its own. Its synthesized channel has 1.9% more cell area than the
mission grade's. With each module kept, 5,434 um² of the 7,754 um² that
synthesis adds at 6.667 ns lie in the two complex multipliers, 636 um² in the
update and 483 um² in the MAC.

Outline
-------

The partition follows the size formula of Partition from its own synthesized
area, with the same width. The speed grade's channel has 28,740 cells in
395,338 um² (floorplan sum 395,434 um²), so the core is (395,434 / 0.56 +
461,315) / 1,253.28 = 931.5 um high, 247 rows or 933.66 um. With the pin
margins the partition measures 1,273.44 x 956.34 um (1.2178 mm²), three rows
higher than the mission grade's. That outline is frozen, and the core's rows
within it follow the synthesized area (see Partition). The die follows with the same 20 um channels
and the same spine at 3,294.24 x 2,026.08 um (6.674 mm²), 1.1% over the
mission grade's and within the speed grade's goal of 6,675,000 um².

Power grid
==========

Partitions have Metal1 rails and TopMetal1 straps, with Metal5 straps over the
SRAM strips that join the macros' Metal4 pins to TopMetal1. Their supply pins
are the TopMetal1 straps. The top adds TopMetal2 straps over the whole die,
which join the partitions' straps by vias alone and are the top's supply pins.
The spine has Metal1 rails and north-south TopMetal1 straps, 4 um wide with a
VDD and a VSS strap every 50.4 um, over its whole height, the banks included.
Over each bank, Metal5 straps of 2 um every 10 um join the bank's Metal4 supply
pins to TopMetal1. The TopMetal2 straps are 4 um wide and run east to west, a
VDD and a VSS strap every 60 um. Because the Metal1 rails run east to west as
well, the spine's rows reach TopMetal2 only through the TopMetal1 straps.
TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side by
side for more than 50 um, the H-tree included.

Because the static IR drops of the two levels add up, the 3% limit is split
into 2.0% inside a partition and 1.0% at the top.

Workload power
==============

The requirements name no power figure, but the testbench's sustained workload
(``+test=workload``, 113,286 cycles at 7.35 ns) gives the activity for it.
Sign-off's power check takes the final netlist of each level with its extracted
parasitics at the typical corner, in mode ``func``, and the activity of every net
from a gate-level run of that workload without cell delays, so glitches are not
counted. The top counts each channel with the channel's own run. Release 2.1
draws the power below, by the group of the cell that draws it (run record
*Power by unit, release 2.1*):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - ``ec_channel``, each
     - ``dahlgren_ec``, own
     - Both levels
     - Release 2.0
   * - SRAMs (macros)
     - 7.78 mW
     - 6.42 mW
     - 37.53 mW
     - 37.53 mW
   * - registers
     - 6.81 mW
     - 4.84 mW
     - 32.08 mW
     - 42.96 mW
   * - clock tree and gates
     - 3.50 mW
     - 3.25 mW
     - 17.24 mW
     - 20.46 mW
   * - other logic
     - 3.87 mW
     - 2.63 mW
     - 18.12 mW
     - 20.39 mW
   * - all
     - 21.96 mW
     - 17.13 mW
     - 104.97 mW
     - 121.34 mW

The SRAMs' share is set by the algorithm's access count, since every enable
already belongs to an access. Most of the rest is the clock pin power of
registers and the tree that drives them. A register whose clock runs free draws
about 5.5 uW on the workload even when its data is still, and about 1 uW behind
a closed gate, so release 2.1 puts every wide group that loads in few cycles
behind a gate of its own. Of the register bits, 89.6% in the channel and 91.7%
at the top are now behind a gate (75.0% and 52.1% in release 2.0). The channel's
largest remaining parts are multiplier 0 (3.90 mW), which the transform and the
MAC use in 43% of cycles, and the SRAMs with their capture registers. Leakage is
under 0.01 mW a level.

Clock gating and isolation
--------------------------

A register whose clock runs free costs about five times the power of one behind
a closed gate, even when its data is still. The channel therefore clocks its
wide pipeline groups only in the cycles that load a value that is used. Every
gate is an ``ec_clock_gate`` with ``scan_en`` on its test enable. A gated group
keeps its latency and reset, and it holds the same value as a free-running
copy in every cycle in which it is read. Each enable is local, so that holding
it open changes no output of the partition.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Gate
     - Registers
     - Enable
   * - ``u_update.u_sequence_gate``
     - ``cycle``, ``issue_delay``, ``even_address_delay``
     - ``start | active | ~reset_n``
   * - ``u_update.u_gradient_gate``
     - ``gradient_q``
     - ``issue_delay[1]``
   * - ``u_update.u_step_gate``
     - ``step_q``
     - ``issue_delay[2]``
   * - ``u_update.u_weight_gate``
     - ``weight_q``
     - ``issue_delay[3]``
   * - ``u_transform.u_token_gate``
     - ``token_valid``, ``token_index``
     - ``busy | ~reset_n``
   * - ``u_error.u_estimate_gate``
     - ``estimate_word``
     - ``pair_issued``

The MAC reads its operands straight from the coefficient and spectrum capture
registers, which the update and the link port reload while the MAC is idle.
The operands are isolated with the MAC's ``operand_valid`` (``flags[1][4]``),
which is high in the cycles whose product a lane accumulates two cycles later.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Multiplier
     - Inputs
     - Outside the MAC's operand cycles
   * - ``u_multiplier0``
     - ``a``, ``b`` and ``separate``, selected by ``operand_valid``
     - the transform's operand register, which loads only for a product
   * - ``g_multiplier1.u_multiplier1``
     - ``a``, ``b`` and ``separate``, forced to zero
     - zero

Both sides are held, because the ``b`` pre-adder and the recoding of the
product array toggle with ``b`` even when ``a`` is zero. Each multiplier's
inputs then change once more than their products need, in the cycle after the
MAC's last operand. The transform loads its operand register for bin 0 of a
split or merge pass although that product is replaced by the DC and Nyquist
terms, because the partner bin's operand is formed from the register.

The chain node's ``in_data`` and ``chain_out_data``, the sample streams'
``in_sample`` and the link port's ``dn_data_q`` still run free. The chain
output follows ``in_data`` in every cycle, so a gate there would not be local,
and the other two would take their enables from partition inputs.

The channel's unit testbench checks the schedule with the power checks of its
bench. Every SRAM enable must belong to a write or to a read whose data a unit
takes, every multiplier input value must reach a used product, and every
gated group must match its free-running copy where it is read while its gate
stays closed where its load is not used. ``make unit-test-channel-enable-fault``
runs the checks on copies with each enable held open or closed and with the
isolation removed, and expects each check to fail.

Power at the top
----------------

Many of the top's wide registers carry a word in only a few cycles. The links
carry one in about 1% of cycles on the workload, the cancelled samples in 2.7%
and the chain almost never.
Release 2.1 puts each wide group of such registers behind its own
``ec_clock_gate``, with ``scan_en`` on the test enable. Each enable comes from
the valid of the stage that feeds the group, so a gated register still takes
every word that is used, keeps its latency, and holds while no word arrives.
Each spine gate serves one partition's registers, and the placer puts it
among them, on that partition's side of the spine. A held spine word also keeps the partition's input nets still.

.. list-table:: Clock gates added in release 2.1
   :header-rows: 1
   :widths: 34 33 33

   * - Gate
     - Registers
     - Enable
   * - ``g_spine[c].u_link_dn_gate``
     - ``spine_link_dn_data[c]``
     - ``u_engine.link_dn_valid[c]``
   * - ``g_spine[c].u_link_up_gate``
     - ``spine_link_up_data[c]``
     - ``link_up_valid`` of ``u_channel<c>``
   * - ``g_spine[c].u_chain_gate``
     - ``spine_chain_data[c]``
     - ``u_config_decoder.chain_out_valid`` for c = 0, else ``chain_out_valid``
       of ``u_channel<c-1>``
   * - ``u_chain_return_gate``
     - ``spine_chain_return_data``
     - ``chain_out_valid`` of ``u_channel3``
   * - ``g_spine[c].u_cancel_gate``
     - ``spine_cancel_sample[c]``
     - ``cancel_valid`` of ``u_channel<c>``
   * - ``u_output_stage.g_sample[c].u_sample_gate``
     - ``u_output_stage.cancel_sample[c]``
     - ``spine_cancel_valid[c]``
   * - ``u_engine.u_up_gate``
     - ``u_engine.up_data``
     - ``link_up_valid[job_channel]``
   * - ``u_engine.u_tag_gate``
     - ``u_engine.tag``, all seven stages
     - ``issue_valid`` or any of ``tag_valid[5:0]``
   * - ``u_engine.u_datapath.u_multiplier_operand_gate``
     - ``diff_re_a``, ``diff_im_a``, ``diff_sum_a``, ``twiddle_re_a``,
       ``twiddle_im_a``, ``twiddle_sum_a``
     - ``operand_enable`` and not ``product_unused``
   * - ``u_config_decoder.u_chain_return_gate``
     - ``u_config_decoder.chain_return_data``
     - ``chain_in_valid``

Here ``c`` is 0 to 3. The engine sets ``product_unused`` for an operation whose
result takes nothing from the multiplier: the bin 0 results of merge and split,
which take the sum alone, and the operations that only read (the first of merge
and every even operation of split). About 12% of a job's operations are of this
kind. Their operands are not loaded, so the multiplier's inputs stay still and
the product registers load the value they already hold.

Every value that a gate holds feeds only logic whose result is discarded in the
cycles in which the gate is closed. A gate held open therefore changes no output,
and the top's ports are bit-exact with release 2.0 while their valids are high.
Between bursts ``cancel0_sample`` to ``cancel3_sample`` hold the last sample of
the burst. Dahlgren-EC interface, section Cancelled samples, leaves the
sample bits undefined while valid is low.

The unit testbenches of the top check the gates on the schedule of their runs.
Each gated group must equal an ungated copy in every cycle after a load, must
not change in any other cycle, and its gate must be closed in every cycle
without a load. The multiplier's inputs must not change for a product that no
result takes, and an engine bank may be enabled only for a write or for a read
whose word the datapath loads two cycles later. ``make
unit-test-top-enable-fault`` runs these checks on copies of the RTL with each
enable held open and held shut, and fails unless every check fires.


Sizing
======

Synthesis counts the cells of ``ec_channel`` at both values of
``COMPLEX_MULTIPLIERS``. The value that holds the 2,048-cycle block and comes
nearest 16,000 cells is kept. Only N = 2 holds the 2,048-cycle block. N = 1
serves as the fallback with a 3,072-cycle block. If the count is still far from
16,000, the estimate is corrected and the function is left as it is.

The first synthesis gave 29,830 cells with N = 2 and 21,062 with N = 1 (run
record *Channel size against the number of multipliers*). Each complex
multiplier takes about 6,900 cells, four 24 x 16 products with their pipeline.
N = 2 is kept, since only it holds the 2,048-cycle block, and the estimate is
corrected to about 30,000 cells a channel, within the planned size of 32,000
in the specification's limits.

Release 2.0 recovered area by forming every complex product from three real
products (see Complex products) and by taking out registers that only repeat a
value that the schedule already holds. The run record *Release 2.0* gives the
area table by unit before and after, with the rows that no change may touch.
The RTL of release 2.0 is frozen at these figures of synthesis, standard cells
without the SRAMs:

.. list-table:: RTL freeze of release 2.0
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Release 1.4 with the overrange flag
     - Release 2.0
     - Change
   * - ``ec_channel``
     - 29,887 cells, 413,773 um²
     - 27,901 cells, 387,255 um²
     - -1,986 cells, -26,518 um² (-6.4%)
   * - ``dahlgren_ec``
     - 13,361 cells, 207,430 um²
     - 12,585 cells, 198,532 um²
     - -776 cells, -8,898 um² (-4.3%)

The area is that of the synthesis report. The floorplan's own sum over the same
netlist's cells gives 387,354 um² for the channel and 198,584 um² for the top, about
0.03% more, and the outline is sized from that sum (see Partition). The size
estimate is therefore about 28,000 cells a channel, and about 124,000
cells for the block as synthesized (four channels and the top).

Release 2.1 recovered power on the workload with clock gates and held multiplier
inputs (see Clock gating and isolation, and Power at the top). Its RTL is frozen
at commit ``d56d6cd`` (RTL hash ``10d21810a056``) at these figures, the power
being sign-off's power check on a routed layout of the frozen RTL:

.. list-table:: RTL freeze of release 2.1
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Release 2.0
     - Release 2.1
     - Change
   * - ``ec_channel``
     - 27,901 cells, 387,255 um², 24.79 mW
     - 28,017 cells, 387,796 um², 21.96 mW
     - +116 cells, +541 um², -2.83 mW (-11.4%)
   * - ``dahlgren_ec``, own logic
     - 12,585 cells, 198,532 um², 22.19 mW
     - 12,705 cells, 200,171 um², 17.14 mW
     - +120 cells (+0.95%), +1,639 um² (+0.83%), -5.06 mW (-22.8%)
   * - Both levels
     - 121.34 mW
     - 104.97 mW
     - -16.36 mW (-13.5%)

The channel stays within the 244-row window of 386,329 to 388,982 um², so its
outline is unchanged.

Release 3.0 adds the speed grade (see Speed grade) and changes no RTL, because
no placement of the speed grade named a path group in the RTL. Its RTL is
frozen again at the RTL of release 2.1 (RTL hash ``10d21810a056``), with these
figures of synthesis at each grade's period and of sign-off's power check on
each grade's routed layout of release 3.0 (run record *Release 3.0*):

.. list-table:: RTL freeze of release 3.0
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Mission grade, 136 MHz
     - Speed grade, 150 MHz
     - Change
   * - ``ec_channel``
     - 28,017 cells, 387,796 um², 21.96 mW
     - 28,740 cells, 395,338 um², 24.50 mW
     - +723 cells, +7,542 um² (+1.9%), +2.54 mW
   * - ``dahlgren_ec``, own logic
     - 12,705 cells, 200,171 um², 17.39 mW
     - 12,827 cells, 201,583 um², 18.93 mW
     - +122 cells, +1,412 um² (+0.7%), +1.54 mW
   * - Both levels
     - 105.23 mW
     - 116.94 mW
     - +11.71 mW (+11.1%)

The mission grade synthesizes to the netlists of release 2.1. Its top draws
0.26 mW more than release 2.1's (17.13 mW), from the top's new repair (run record
*Top repair in sign-off's modes*). The speed grade's power stays under its limit
of 121.5 mW, release 2.1's 104.97 mW scaled to 150 MHz with 5% for faster
cells.

Release 3.1 changes no RTL, testbench, floorplan or outline, and its synthesis gives
the netlists of release 3.0. Its repairs held to sign-off's modes and to measured
margins, with the channel's root clock buffer at its pin and the mission channel's tree
built without timing, bring the power over both levels to 103.96 mW in the mission
grade and 116.77 mW in the speed grade (run record *Release 3.1*).

Release 3.2 changes the channel's sample rings (see Sample rings) and freezes its RTL
again at RTL hash ``f2f0c0d959b3``, with these figures of synthesis and of sign-off's
power check on each grade's release layout (run record *Release 3.2*):

.. list-table:: RTL freeze of release 3.2
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Mission grade, 136 MHz
     - Speed grade, 150 MHz
     - Change from release 3.1
   * - ``ec_channel``
     - 28,312 cells, 391,199 um², 22.06 mW
     - 29,126 cells, 400,457 um², 24.53 mW
     - +299 and +390 cells, +0.34 and +0.09 mW
   * - ``dahlgren_ec``, own logic
     - 12,697 cells, 17.16 mW
     - 12,819 cells, 18.99 mW
     - no RTL change
   * - Both levels
     - 105.41 mW
     - 117.12 mW
     - +1.45 and +0.35 mW

Release 3.3 changes the frame rule and the transmit ring (see Frame processing and
Sample rings) and freezes the RTL again at RTL hash ``87484188ca53``, with these
figures of synthesis and of sign-off's power check on each grade's release layout
(run record *Release 3.3*). The speed channel's rise is mostly repair: its cell area
after layout grew by 10,213 um², of which 2,993 um² came from synthesis.

.. list-table:: RTL freeze of release 3.3
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Mission grade, 136 MHz
     - Speed grade, 150 MHz
     - Change from release 3.2
   * - ``ec_channel``
     - 28,553 cells, 394,373 um², 22.00 mW
     - 29,390 cells, 403,450 um², 25.12 mW
     - +241 and +264 cells, -0.07 and +0.59 mW
   * - ``dahlgren_ec``, own logic
     - 12,697 cells, 17.18 mW
     - 12,819 cells, 19.02 mW
     - no RTL change
   * - Both levels
     - 105.17 mW
     - 119.51 mW
     - -0.24 and +2.39 mW
