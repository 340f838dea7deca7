Numerics
========

Every unit of Emerita-PVM computes in two's complement fixed point. Words
are shortened in two ways only, by truncation toward minus infinity and, at
the band outputs, by rounding half up. The band outputs are also the only
saturating nodes. No other node saturates or wraps, because each word is
wide enough for the worst case of its inputs. The reference model
(``model/pvm_model.py``) implements the rules below bit for bit and checks
the word ranges while it runs.

Front end
---------

The Stokes terms of one symbol pair are formed from 8-bit two's complement
components. Their ranges follow from the extremes of the component products
(−128 · 127 = −16,256 and (−128)² = 16,384):

.. list-table::
   :header-rows: 1

   * - Term
     - Minimum
     - Maximum
     - Largest stream sample
   * - S1 = XI² + XQ² − YI² − YQ²
     - −32,768
     - 32,768
     - ±8,192
   * - S2 = 2 (XI·YI + XQ·YQ)
     - −65,024
     - 65,536
     - −16,256 to 16,384
   * - S3 = 2 (XI·YQ − XQ·YI)
     - −65,280
     - 65,280
     - ±16,320

Every term fits in 18 bits. A window sum has 256 terms, so its magnitude
is at most 256 · 65,536 = 2²⁴, and the sum is held in 26 bits. The stream
sample is bits 25 to 10 of the sum, that is the sum shifted right by 10
with the fraction dropped, which rounds toward minus infinity. A stream
sample therefore never exceeds 16,384 in magnitude, half of the 16-bit full
scale.

Half-band stage
---------------

Each stage of the band-split bank is the bireciprocal third-order lattice
wave digital filter of *Pipelining of Digit-Serial Processing Elements in
Recursive Digital Filters* (Karlsson, Vesterbacka and Kulesza, section 1).
Its even input samples pass a first-order allpass section and its odd input
samples a delay. With α = 3/8 the allpass at the stage's output rate is

    A(z) = (α + z⁻¹) / (1 + α·z⁻¹)

and the stage computes, decimated by two,

    H_low(z) = ½ [A(z²) + z⁻¹],   H_high(z) = ½ [A(z²) − z⁻¹].

The multiplier α = 2⁻² + 2⁻³ needs two shifts and one adder, and the
product is formed as ⌊3d / 8⌋.

Adaptor port assignment
~~~~~~~~~~~~~~~~~~~~~~~

The symmetric two-port adaptor with inputs a1, a2 has the outputs
b1 = a2 + α(a2 − a1) and b2 = a1 + α(a2 − a1). The stage input x drives
port 2, and the delay holds port 1's output as the state s and returns it
to a1. Without quantization this gives

    s'[m] = (1 + α)·x[m] − α·s[m],   s[m] = s'[m − 1],
    y[m] = α·x[m] + (1 − α)·s[m]

so S(z) = (1 + α)·z⁻¹·X(z) / (1 + α·z⁻¹), and Y(z) = A(z)·X(z) with A(z) as
above.

With the input on port 1 and the delay on port 2 the same adaptor gives
(−α + z⁻¹) / (1 − α·z⁻¹). The pole moves from −3/8 to +3/8, the two
branches no longer cancel above a quarter of the input rate, and the stage
has no stopband. The port assignment is therefore part of the function, and
the model's test of the stage response checks it.

.. list-table:: Magnitude of one stage, relative to the stage's input rate
   :header-rows: 1

   * - Frequency
     - Low output
     - High output
     - Low output, ports swapped
   * - 0.125π
     - −0.0005 dB
     - −39.8 dB
     - −1.35 dB
   * - 0.25π
     - −0.005 dB
     - −29.4 dB
     - −2.73 dB
   * - 0.5π
     - −3.01 dB
     - −3.01 dB
     - −3.01 dB
   * - 0.75π
     - −29.4 dB
     - −0.005 dB
     - −3.32 dB

Word format
-----------

Every word of the tree is 22 bits with 18 fraction bits, so a word spans
−8 to 8 − 2⁻¹⁸. A stream sample v enters stage 1 as v · 2³, which puts
the 16-bit full scale at ±1. The adaptor nodes are

* difference d = x − s,
* product p = ⌊3d / 8⌋,
* new state s' = x + p,
* allpass output y = s + p,
* branch sums y + o and y − o, where o is the stored odd input,
* outputs low = ⌊(y + o) / 2⌋ and high = ⌊(y − o) / 2⌋.

The exact product 3d needs two bits above the word, so it is formed in
24 bits before the shift. Every other node, the branch sums included, is
held in 22 bits.

Worst-case gains
~~~~~~~~~~~~~~~~

The largest value that a node can reach is its l1 gain from the tree's
input, the sum of the magnitudes of its impulse response, times the
largest input. The tree is periodic in 128 input samples, so the gain of a
node is the largest such sum over its output times. The gains below were
computed without quantization by ``python3 model/pvm_model.py --gains`` and
are checked by the model's test suite, which also drives the worst-case
input patterns of the largest nodes through the quantized tree.

.. list-table:: l1 gain from the tree's input (full scale 1)
   :header-rows: 1

   * - Stage
     - Input
     - Difference
     - Product
     - State
     - Allpass
     - Low sum
     - High sum
     - Low
     - High
   * - 1
     - 1.000
     - 3.200
     - 1.200
     - 2.200
     - 1.750
     - 2.750
     - 2.750
     - 1.375
     - 1.375
   * - 2
     - 1.375
     - 3.858
     - 1.447
     - 2.652
     - 2.043
     - 2.966
     - 2.831
     - 1.483
     - 1.416
   * - 3
     - 1.483
     - 4.031
     - 1.512
     - 2.771
     - 2.121
     - 3.019
     - 2.866
     - 1.509
     - 1.433
   * - 4
     - 1.509
     - 4.070
     - 1.526
     - 2.798
     - 2.145
     - 3.030
     - 2.911
     - 1.515
     - 1.455
   * - 5
     - 1.515
     - 4.078
     - 1.529
     - 2.804
     - 2.150
     - 3.032
     - 2.916
     - 1.516
     - 1.458
   * - 6
     - 1.516
     - 4.079
     - 1.530
     - 2.805
     - 2.151
     - 3.032
     - 2.917
     - 1.516
     - 1.458
   * - 7
     - 1.516
     - 4.080
     - 1.530
     - 2.805
     - 2.151
     - 3.032
     - 2.917
     - 1.516
     - 1.458

For stage 1 the state and difference gains have closed forms,
(1 + α) / (1 − α) = 2.2 and 1 + 2.2 = 3.2. Down the tree each stage takes
the previous low output, whose gain settles near 1.52, and the largest node
is the difference of stage 7 at 4.08. Two integer bits (±4) would not hold
it, so the word has three, and no node can leave the 22-bit range for any
sequence of 16-bit inputs. Because the front end delivers at most half of
full scale, the largest value actually reachable is about 2.04.

Quantization
~~~~~~~~~~~~

The product and the two halvings are truncated toward minus infinity to the
word's LSB (2⁻¹⁸), which in hardware is an arithmetic right shift. Each
truncation adds an error between −1 and 0 LSB. Through the tree these
errors add up to a negative bias of about 0.6 LSB a stage, about half of a
band sample's LSB at stage 7.

Band outputs
~~~~~~~~~~~~

A band sample is the stage output w rounded half up to 15 fraction bits and
saturated to 16 bits:

    b = sat₁₆(⌊(w + 4) / 8⌋)

with sat₁₆ limiting to −32,768 and 32,767. A tie rounds toward plus
infinity, so −4 (−0.5 of a band LSB) gives 0 and −5 gives −1. The band
outputs' gains are at most 1.52, so an output of the tree can exceed the
16-bit range only for inputs beyond 0.66 of full scale. Stream samples from
the front end stay within half of full scale, and the band outputs stay
within about ±24,840, so the saturation is never reached from the block's
inputs.

Band statistics
---------------

Each term is the product of two 16-bit band samples, a 32-bit signed value
between −2³⁰ + 2¹⁵ and 2³⁰. It is sign-extended and added into a 64-bit
accumulator, and the first term of a word in a frame is written alone. A
frame is at most 65,535 windows. Band 0, the most frequent, has one event
in every second window, so a word takes at most 32,768 terms and its
magnitude is at most 2¹⁵ · 2³⁰ = 2⁴⁵. The accumulator cannot overflow,
with 18 bits to spare, and the 16-bit event counts of the frame header
cannot overflow either.

Lag correlator
--------------

Each product a[n] · b[n − L] is a 32-bit signed value, at most 2³⁰ in
magnitude, sign-extended to 40 bits. A frame holds at most 256 pairs, so a
lag sum lies within ±2³⁸ and a 40-bit accumulator (±2³⁹) cannot overflow.
The peak search compares the magnitudes of the sums, which need 39 bits since
2³⁸ is reachable in principle. With stream samples of at most 16,384 and
band samples of at most about 24,840, the sums stay below 2³⁸ in practice.
