Random-access detector prototype: specification
================================================

The detector takes frequency-domain random-access bins from 64 antennas, two
frequency-multiplexed occasions per 0.5 ms slot with up to 251 bins each, and
reports every user it finds with an interpolated angle and a fractional delay.
This prototype runs it on one LFE5U-85F, speed grade 8, CABGA381. Fronthaul
arrives on four LVDS lanes at 600 Mb/s, is written slot by slot into an external
256 Mbit x32 SDR SDRAM and is replayed into a 50 MHz detector core. Reports leave
on two LVDS pairs at 300 Mb/s. A host reaches registers, capture controls and a
trace buffer through a 32-bit USB FIFO bridge.

This document fixes every format, width, rounding and rule that verification
needs. The register map and what is seen at the ports are in the interface
document (doc/interface.rst). The bit-exact model in model/ implements the data
path rules of this document and is the reference for every test.

Units and clocks
----------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - RTL
     - Clock
     - Function
   * - Fronthaul receiver
     - rtl/fh
     - clk_fh
     - eye training, 1:4 gearing, block lock, descrambler, frame and CRC check
   * - Receiver control
     - rtl/fh
     - clk_sdram
     - clock-loss monitor, relock sequencer, receiver registers
   * - Speed bridge and SDRAM controller
     - rtl/bridge
     - clk_sdram
     - slot ring, stream and burst capture, replay, release, refresh
   * - Replay unpacker, root generator, correlator
     - rtl/core
     - clk_core
     - header search, sample unpacking, ZC phase recursion, y = x conj(z)
   * - Weight store, broadcast tree, beam lanes
     - rtl/core
     - clk_core
     - shadow and active weights, 32 lanes with accumulator banks A and B
   * - Beam IFFT and power
     - rtl/core
     - clk_core
     - bank drain, 256-point radix-2\ :sup:`2` SDF IFFT, squared magnitude
   * - Profile store, noise floor, peak search
     - rtl/core
     - clk_core
     - two profile banks, floor per beam, strongest peak per beam
   * - Beam merge and estimator
     - rtl/core
     - clk_core
     - sidelobe rule, adjacent-beam grouping, interpolation, report records
   * - Host port and register bus
     - rtl/host
     - clk_host
     - USB FIFO protocol, register bus master, reset control
   * - Report link
     - rtl/host
     - clk_rpt
     - record framing, 8b/10b, two serial lanes, slot release
   * - Trace capture
     - rtl/core
     - clk_core
     - triggered event trace, read by the host

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - eclk_fh
     - 300 MHz
     - forwarded clock pin through ECLKSYNCB
   * - clk_fh
     - 150 MHz
     - CLKDIVF divide by 2 of eclk_fh
   * - clk_sdram
     - 142.857 MHz (constrained at 143 MHz)
     - PLL A from the 25 MHz oscillator, with an output phase for the SDRAM clock and a read-capture phase
   * - clk_host
     - 100 MHz
     - USB bridge chip clock pin
   * - clk_core
     - 50 MHz
     - PLL B from the 25 MHz oscillator
   * - clk_rpt
     - 150 MHz
     - PLL B

PLL A divides the 25 MHz reference by 7, so its phase detector runs at
3.571 MHz, and multiplies it by 40 through a feedback from its 142.857 MHz output
(VCO 571.4 MHz, output dividers 4). PLL B runs its phase detector at 25 MHz and a
600 MHz VCO, with output dividers 4 (clk_rpt) and 12 (clk_core).

Data path
---------

The core works occasion by occasion. Within an occasion it takes the samples
antenna-major: all bins of antenna 0, then antenna 1, up to antenna 63. This is
the order in which the radio sends them and in which they are stored, so the
SDRAM is read sequentially.

The sizes used throughout are:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - antennas A
     - 64
   * - beams B
     - 32
   * - occasions per slot
     - 2
   * - bins per occasion N
     - 16 to 251, the same for both occasions of a slot
   * - IFFT length
     - 256
   * - ZC length N_ZC
     - a prime from 17 to 251, one per occasion, N <= N_ZC is not required

All rounding below is "round half up" on two's complement values:
``round_shift(v, s) = (v + 2**(s-1)) >> s`` with an arithmetic shift. ``sat(v, w)``
clamps ``v`` to the signed range of ``w`` bits, ``[-2**(w-1), 2**(w-1)-1]``.
``usat(v, w)`` clamps to ``[0, 2**w - 1]``.

Input samples
~~~~~~~~~~~~~

A sample is 24 bits: I in bits 11:0 and Q in bits 23:12, each a 12-bit two's
complement number. Samples are packed little-endian into 32-bit payload words,
four samples to three words: sample s of a lane region occupies bits
24s+23 to 24s of the bit string formed by word w at bits 32w+31 to 32w.

Root generator
~~~~~~~~~~~~~~

For occasion o with root u (1 to N_ZC-1) and length N_ZC, the reference is
``z(k) = exp(-j pi u k (k+1) / N_ZC)`` for bins k = 0 to N-1. The generator keeps
the phase index ``p(k) = u k (k+1) / 2 mod N_ZC`` by the recursion
``p(0) = 0``, ``q(0) = u mod N_ZC``, ``p(k+1) = (p(k) + q(k)) mod N_ZC``,
``q(k+1) = (q(k) + u) mod N_ZC``. The recursion restarts for every antenna.

The phase index is turned into a table angle with a reciprocal computed once per
occasion configuration, ``R = (2**24 + N_ZC // 2) // N_ZC``, and
``theta(k) = ((p(k) R + 2**13) >> 14) mod 1024``. The table holds
``c(theta) = round(2047 cos(2 pi theta / 1024))`` and
``s(theta) = round(2047 sin(2 pi theta / 1024))`` (round half away from zero,
12-bit signed). These are the real and imaginary parts of conj(z).

Correlator
~~~~~~~~~~

With x = a + jb the input sample and conj(z) = c + js, the correlator forms the
full-precision product with three multipliers

.. code-block:: text

   k1 = c (a + b),  k2 = a (s - c),  k3 = b (c + s)
   re = k1 - k3,    im = k1 + k2

and rounds it to the broadcast width: ``y_re = sat(round_shift(re, 8), 16)`` and
likewise y_im. The table parts never exceed 2047 in magnitude, so the largest
result is 32,752 and the saturation never acts. It is kept so that a wider table
cannot wrap. The broadcast carries y_re, y_im and ``y_sum = y_re + y_im``
(17 bits).

Weights
~~~~~~~

A weight w[b,a] = wr + j wi has 16-bit signed parts. The host writes wr and wi.
The weight store keeps them as written and the loader forms ``wd = wi - wr`` and
``ws = wr + wi`` (17 bits each) on the way into the lanes. The model's default
set is a 64-element half-wavelength line array with 32 tapered beams one DFT
bin apart: ``w[b,a] = round(32767 t(a) exp(-j pi a u_b))`` with
``u_b = (b - 16) / 32``, rounded half away from zero. The taper t(a) is a
64-element Dolph-Chebyshev window designed for 34 dB (peak sidelobe -34.0 dB).
Every beam that is not adjacent to the strongest one is at least 31.7 dB below
it, and the response halfway between two beams falls by 2.3 dB.

Beam lanes
~~~~~~~~~~

Lane b computes for every bin k of the occasion
``acc_b[k] = sum over a of w[b,a] y_a[k]`` with the three-multiplier form

.. code-block:: text

   m1 = wr y_sum,  m2 = y_re wd,  m3 = y_im ws
   t_re = round_shift(m1 - m3, 16),  t_im = round_shift(m1 + m2, 16)
   acc[k] = t            for antenna 0
   acc[k] = sat(acc[k] + t, 18)   for antennas 1 to 63

The accumulator is 18 bits per part, so one 512 x 36 block RAM holds a bank.
Saturation is applied after every addition. The occasion goes to bank A when
its occasion bit is 0 and to bank B when it is 1.

IFFT
~~~~

The IFFT input for beam b is ``x[k] = acc_b[k]`` for k < N and 0 for N <= k < 256.
The transform is ``X[n] = sum_k x[k] exp(+j 2 pi k n / 256) / 256`` computed as
four radix-2\ :sup:`2` decimation-in-frequency stages. Stage s = 0 to 3 works on
blocks of length L = 256 / 4**s. Within a block, with ``m = L / 4`` and
``n3 = 0 .. m-1``:

.. code-block:: text

   BF I   for i in 0 .. L/2-1:
             (v[i], v[i+L/2]) = (bf(v[i] + v[i+L/2]), bf(v[i] - v[i+L/2]))
   BF II  for h in 0, 1 and n3 in 0 .. m-1, with i = h L/2 + n3:
             b = v[i+m], multiplied by +j when h = 1
             (v[i], v[i+m]) = (bf(v[i] + b), bf(v[i] - b))
   twiddle  for q in 0 .. 3 and n3 in 0 .. m-1 (stages 0 to 2 only):
             v[q m + n3] = tw(v[q m + n3], e), with e = rev2(q) n3 and rev2 = (0, 2, 1, 3)

``bf(v) = sat(round_shift(v, 1), 18)`` on each part, so every butterfly level
halves the signal and the whole transform scales by 1/256. The +j rotation is
exact and is applied before the sum. The twiddle is ``W = exp(+j 2 pi e / L)``
with coefficients ``wc = round(65536 cos)`` and ``ws = round(65536 sin)``
(18-bit signed, round half away from zero), and

.. code-block:: text

   tw_re = sat(round_shift(v_re wc - v_im ws, 16), 18)
   tw_im = sat(round_shift(v_re ws + v_im wc, 16), 18)

After the last stage X[n] sits at position rev8(n), the 8-bit bit reversal.

Power and profile
~~~~~~~~~~~~~~~~~

``P[n] = usat((X_re[n]**2 + X_im[n]**2 + h) >> s, 24)`` with the power shift
s from 0 to 15, and ``h = 2**(s-1)`` for s of 1 or more and ``h = 0`` for s = 0,
so P is rounded half up. The profile store keeps P for 32 beams x 256 cells in
each of two banks.

The shift follows N unless FLOOR_CTRL sets it by hand. The automatic shift is
``s(N) = round(log2 N)``:

.. list-table:: Automatic power shift
   :header-rows: 1

   * - N
     - s(N)
   * - 16 to 22
     - 4
   * - 23 to 45
     - 5
   * - 46 to 90
     - 6
   * - 91 to 181
     - 7
   * - 182 to 251
     - 8

Gain plan
~~~~~~~~~

With T1 and T2 the sums of the taper and of its square (40.42 and 30.37 for
the default weights), the mean power of a noise-only cell is
``E[P] = N sigma**2 T2 / 2**(11 + s)`` and a user of amplitude g on a beam's
axis gives ``P = (g T1 N)**2 / 2**(12 + s)`` at its cell. Because s(N) keeps
``N / 2**s`` between 0.71 and 1.41, E[P] at a given noise level stays within a
factor of two over every N. The lane accumulators saturate when
``g T1 > 2**15`` (g above 810) and P saturates when
``g T1 N > 2**(18 + s / 2)``.

The design supports noise levels sigma (per I and Q, in input LSBs) from 13 to
52, with the calibration at 26. The strongest user is the largest g that
saturates neither the lanes nor P.

.. list-table:: Gain plan at the automatic shift
   :header-rows: 1

   * - N
     - s
     - E[P] at sigma 13
     - E[P] at sigma 26
     - E[P] at sigma 52
     - Strongest user g
     - Limited by
   * - 16
     - 4
     - 2.5
     - 10.0
     - 40.1
     - 810
     - lanes
   * - 64
     - 6
     - 2.5
     - 10.0
     - 40.1
     - 810
     - lanes
   * - 139
     - 7
     - 2.7
     - 10.9
     - 43.5
     - 527
     - P
   * - 251
     - 8
     - 2.5
     - 9.8
     - 39.3
     - 413
     - P

At sigma 52 a user of amplitude 810 and the noise together stay below 1,100
per I and Q, inside the 12-bit input. At sigma 13 the mean cell power is
2.5 to 2.7 LSB at the lengths of the table and 1.8 LSB at the lowest ratio of N
to 2**s (N = 23, 46, 91 and 182). Below sigma 13 it falls further and the
integer P no longer resolves the noise distribution finely. Above sigma 52 the
headroom for users shrinks in proportion.

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

The floor of a beam is formed from its profile without the first candidate's
main lobe, so that a user does not raise its own beam's threshold. Take n1,
the first candidate's cell (see "Peak search"), and the guard G, which is G(N)
of "Peak search" or DELAY_RULES bits 13:8 when set by hand.
The cells kept are those whose circular distance from n1 is more than G, which
are ``C = 255 - 2 G`` cells. With S their sum of P,

.. code-block:: text

   R_C = (2**20 + C // 2) // C
   F   = usat((S R_C + 2**15) >> 16, 28)

F is the beam's own floor in units of 1/16 LSB of P (24 integer bits and 4
fraction bits). The circular distance of cells n and m is
``min((n - m) mod 256, (m - n) mod 256)``.

The floor used for the threshold is the mean of the beam's own floor in this
slot and in the previous slot when the two-slot rule below allows it, and F
alone otherwise:

.. code-block:: text

   Fu = (F + F_prev + 1) >> 1        averaged
   Fu = F                            otherwise
   T  = usat((Fu THRESHOLD) >> 8, 28)

with THRESHOLD a 16-bit unsigned factor in units of 1/256. T is in 1/16 LSB,
and a cell's power P passes the threshold when ``16 P > T``. The USER record
reports ``min(Fu, 2**24 - 1)``, the floor used in 1/16 LSB.

Two-slot floor
~~~~~~~~~~~~~~

The core keeps the own floor F of every beam of the last processed occasion 0
and occasion 1 (2 x 32 values), with a tag per occasion: valid, ring index,
slot number, bin count and weight set. The previous floor of occasion o is
used for the occasion o of a slot only when every one of these holds:

* FLOOR_CTRL bit 0 (AVERAGE) is set,
* the tag of occasion o is valid,
* the slot's ring index is the tag's plus one, modulo 341,
* the slot number is one or two ahead of the tag's, modulo 4096,
* the bin count and the weight set equal the tag's,
* the slot's flags are 0 (not damaged, not replayed, no gap before it).

The decision is taken once per occasion, when its drain starts, and then the
tag of occasion o takes this slot's ring index, slot number, bin count and
weight set, and is valid only when the slot's flags are 0. Each beam's own F
is written into the store after the stored value has been read for Fu, whether
or not averaging is on, so turning AVERAGE on takes effect at the next slot.

The cases follow from that rule:

.. list-table:: Two-slot floor cases
   :header-rows: 1

   * - Case
     - Floor used
   * - first slot after a clk_core reset (or configuration)
     - own floor; the reset clears both tags
   * - clk_core reset alone between two slots
     - own floor; the bridge also replays rewound slots with the replayed flag
   * - this or the previous slot damaged, replayed or after a gap
     - own floor; a flagged slot also leaves no valid tag, so the slot after it uses its own floor too
   * - skipped slot (bin count outside 16 to 251) between two slots
     - own floor; the skipped slot takes a ring entry, so the ring indexes are not adjacent
   * - occasion aborted by a header in mid-slot
     - the other occasion keeps its own tag; an occasion that was never drained leaves its tag as it was, and the next slot's ring index is not adjacent to it
   * - CORE_CTRL bit 0 cleared between two slots
     - averaged, because the core holds the next slot in the replay FIFO and no ring entry is passed over
   * - bin count or weight set changed
     - own floor
   * - streaming capture
     - averaged with the previous stored slot, two slot numbers back
   * - burst capture
     - averaged with the slot before
   * - burst followed by streaming (BRIDGE_CTRL bit 1 cleared)
     - averaged across the change when the first streaming slot is one or two slot numbers after the burst's last, because its ring entry follows the burst's last; own floor when it is further on
   * - AVERAGE clear
     - own floor; the store is still written

Peak search
~~~~~~~~~~~

The first candidate of a beam is its strongest cell n1, the lowest cell on a
tie, with P1 = P[n1]. It is a candidate when ``16 P1 > T``.

The second candidate is the strongest local maximum outside the guard. A cell
n is a local maximum when ``P[n] > P[n-1]`` and ``P[n] >= P[n+1]``, with cells
modulo 256, so cells 0 and 255 are neighbours. Among the local maxima whose
circular distance from n1 is more than G, n2 is the one with the largest P,
the lowest cell on a tie, and P2 = P[n2]. It is a candidate when all of these
hold:

* SECOND_RATIO is not 0,
* the first candidate is a candidate,
* a local maximum outside the guard exists,
* ``16 P2 > T``,
* ``P2 SECOND_RATIO >= P1`` (SECOND_RATIO a 16-bit unsigned power ratio).

A second local maximum that meets every one of these conditions except the
ratio test is kept as a suppressor. It goes to the merge as a rank-1 entry
that takes part in the sidelobe rule and in grouping exactly as a candidate
does, but it is never reported and the SLOT record does not count it. A user
that is more than the ratio below the first user in its own beam still lights
the far beams through their sidelobes, where the two users' levels are close
and the noise can pass the ratio test, and without the suppressor nothing at
that delay would drop the far beam's entry.

A candidate carries its beam, its rank (0 for the first, 1 for the second), its
report bit (0 for a suppressor), its cell, P at its cell and at cells n-1 and
n+1 (modulo 256), and the reported floor ``min(Fu, 2**24 - 1)``. A user at a fractional delay puts delay
sidelobes into its own beam beyond the main lobe (at N = 139 and a user 0.49
cell off a cell centre, cell n1 + 3 is a local maximum 12.4 dB below the
peak), so SECOND_RATIO must stay below that ratio with a margin for noise.

The guard G and the delay window W either follow N or are set by hand in
DELAY_RULES. Their automatic values are:

.. code-block:: text

   W(N) = max(1, round(128 / N))                      8 at N = 16 and 17, 2 at 64, 1 at 139 and 251
   G(N) = max(2 W(N), ceil(256 / N - 0.5))            16 at N = 16, 4 at 64, 2 at 139 and 251

A user's main lobe reaches its first null 256 / N cells from its true delay,
which lies within half a cell of n1, so G(N) leaves out the whole main lobe.
Noise moves the peak cell of that lobe, and the peak cells of one user in two
beams, by up to about half its width, so W(N) is 128 / N. With 64 / N the
duplicates at N = 16 came to 2.5 % of detected users (runs/stats-points.md).
A guard of at least twice the window keeps one candidate of beam b+1 from
grouping with both candidates of beam b. The register refuses a setting that
breaks it (doc/interface.rst).

Beam merge
~~~~~~~~~~

The merge takes the candidates and suppressors of one occasion, up to 64
entries, in ascending beam order and within a beam rank 0 before rank 1. In the
rules below a suppressor counts as a candidate, and it is left out only when
the reports are sent. Two cells n and m are within
the window when their circular distance is at most W.

1. Sidelobe rule. For each candidate c, M is the largest P among all candidates
   (c included, of either rank, in every beam) whose cell is within the window
   of c's. The candidate is dropped when ``P_c R < M``, with R =
   SIDELOBE_RATIO (16 bits, unsigned). R is ``round(10**((S - m) / 10))``,
   where S is the taper's peak sidelobe suppression in dB (a positive number,
   34 for the default weights)
   and m the margin in dB (positive, taken off S). A candidate is thus dropped
   when it is weaker than the strongest one at its delay by more than S - m dB.
   R = 0 turns the rule off, so nothing is dropped.
2. Grouping. A surviving candidate c is reported unless a surviving candidate d
   of either rank in beam b_c - 1 or b_c + 1, with its cell within the window
   of c's, has ``P_d > P_c``, or ``P_d = P_c`` and ``b_d < b_c``. Beams 0 and 31
   are not adjacent, and the two candidates of one beam never group with each
   other.
3. Interpolation. For a reported candidate with beam b and cell n, the angle
   offset uses the profile of the same occasion, with ``Pm = P_(b-1)[n]``,
   ``P0 = P_b[n]`` and ``Pp = P_(b+1)[n]``. The delay offset uses
   ``Pm = P_b[n-1]``, ``P0 = P_b[n]`` and ``Pp = P_b[n+1]`` (cells modulo 256).
   Both use the same rule:

   .. code-block:: text

      num = Pp - Pm
      den = 2 (2 P0 - Pm - Pp)
      frac = 0                                        if den <= 0
      frac = sign(num) min(128, (|num| 256) // den)   otherwise

   The angle offset is 0 for beams 0 and 31. The report gives
   ``angle = 256 b + frac_angle`` (16-bit two's complement, in 1/256 of a beam)
   and ``delay = (256 n + frac_delay) mod 65536`` (in 1/256 of a cell). Beam
   position p corresponds to ``sin(theta) = (p / 256 - 16) / 32``, and cell
   position d to a delay of d / 256 cells of the 256-point profile.

Reported users, the surviving candidates whose report bit is set, leave in the candidates' order: ascending beam, the first
candidate before the second. The rank goes into bit 18 of USER W0.

With SECOND_RATIO 0, AVERAGE clear, W = 1, G = 2 and s = 8, the candidate and
merge rules are those of release 1.0. The floor still leaves out the guard and
keeps its fraction bits, and P is rounded, so release 1.0's reports are not
reproduced bit for bit.

Scenario conventions
~~~~~~~~~~~~~~~~~~~~

The model's scenarios place a user with gain g, direction sin(theta) and delay
tau (in profile cells, fractional allowed) as
``x_a(k) = g z(k) exp(-j 2 pi k tau / 256) exp(+j pi a sin(theta))``. The SNR is
per antenna per bin: ``|g|**2 / (2 sigma**2)``, with sigma the noise standard
deviation of each of I and Q. Samples are rounded to 12 bits and saturated.

Threshold and occasion length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

THRESHOLD is a factor on the floor used, so the gain of the chain cancels and
only the shape of a noise-only profile matters. With the automatic power shift
the mean noise-only cell power stays between 1.8 and 56.7 LSB over the gain
plan, and the floor keeps four fraction bits, so the floor resolves the noise
at every supported N and input level. The rate at a fixed THRESHOLD therefore
hardly depends on the input level, and it moves with N only through the shape
of the profile.

A profile of N bins carries about N independent values over its 256 cells.
The floor is the mean of the C = 255 - 2 G(N) cells outside the first
candidate's guard, which hold about N C / 256 independent values in one slot
and twice that with the two-slot floor. At N = 16 that is 28 values, so the
floor varies by about 19 % (one standard deviation) from beam to beam, against
4.5 % at N = 251. A noisier floor needs a higher factor for the same rate, which
is why THRESHOLD rises at N = 16. The profile's strongest cell, on the other
hand, is the largest of fewer independent values on a short occasion, which
lowers the factor needed, and at N = 64 to 251 the two effects leave the
calibrated factor within 0.1 dB.

The statistics count a beam-slot as a false alarm when a USER record of either
rank from either occasion of the slot falls in that beam, over 10,000 noise-only
slots (320,000 beam-slots). The requirement is met when the one-sided 95 %
Clopper-Pearson bound is under 0.1 %. The second candidate adds no false alarm
of its own, because it is only tested when the first candidate of its beam
passes. With the registers of model/calibration.json the rate was 0.026 % to
0.043 % at the twelve points N = 16, 64, 139 and 251 by sigma 13, 26 and 52,
and no 95 % bound reached 0.05 % (runs/stats-points.md).

Duplicates are counted over users placed by the model (see "Calibrating
THRESHOLD" for the families). A USER record matches a placed user when its
delay is within ``max(2, 256 / N)`` cells of the user's delay, the main lobe
to its first null, and its beam is within 1.5 beams of the user's beam
position. Of several such users it matches the one nearest in delay. A user's
first matching record is its detection. Every other USER record of a user
scenario is a duplicate, whether it repeats a detected user, lies on a
user's delay or angle sidelobe, or lies away from every user. The statistics
list the duplicates in two columns: near records lie within the delay window
or within 1.5 beams of some user, far records do not. The requirement is met
when the 95 % bound of the duplicates over the detected users is under 1 %.
Because far records count, the noise's own false alarms in the user slots
are duplicates too, about 0.3 % of the detected users at the calibrated
THRESHOLD.

With the registers of model/calibration.json the duplicates were 0.23 % to
0.61 % of the detected users at the twelve points, and no 95 % bound reached
0.78 % (runs/stats-points.md). Three effects still produce duplicates.

* The noise's own false alarms fall into user slots as far records.
* A strong user's first delay sidelobes lie about ``384 / N`` cells from its
  peak, 13 dB below it. Its own beam keeps the stronger of the two as a
  suppressor, but in far beams both are seen through the angle sidelobes,
  and the noise can lift one above the threshold as a rank 1 candidate more
  than W cells from every other entry. At N = 64 and sigma 52 this gave 20 of
  the 50 duplicates, at the strongest level of the single and midway
  families. A lower SECOND_RATIO removes most of them (see "Calibrating
  THRESHOLD") at the cost of finding fewer second users.
* A second user within the guard of a stronger one in the same beam is
  neither a candidate nor a suppressor there. Its far-beam sidelobes escape
  the sidelobe rule when it lies more than W cells from the first user. The
  user families place no such pair, so the figures above leave this case out.

Calibrating THRESHOLD
~~~~~~~~~~~~~~~~~~~~~

THRESHOLD, SECOND_RATIO and SIDELOBE_RATIO are calibrated on the bit-exact
model for each of the occasion lengths N = 16, 64, 139 and 251, with the
automatic window, guard and power shift, by

.. code-block:: text

   make stats-calibrate MODEL_CORES=6

which runs ``python3 -m model stats-calibrate`` and writes the registers into
model/calibration.json and the figures into build/model/calibrate. Every run
processes sequences of 25 slots after one slot that is not counted, through
one floor store with FLOOR_CTRL AVERAGE set, so every counted occasion uses the
two-slot floor. The roots are 25 and 129 modulo N_ZC, the smallest prime of at
least N and 17, and the weights are the default set.

1. THRESHOLD. 4,000 noise-only slots at sigma 26 (seed 7001) give, for every
   beam and slot, the largest THRESHOLD at which the first candidate of either
   occasion still passes, ``ceil(4096 P1 / Fu) - 1``. THRESHOLD is one above
   the value exceeded by 0.03 % of the 128,000 beam-slots, a factor of three
   below the requirement.
2. The ratios. At that THRESHOLD, every user family below is run at sigma 13,
   26 and 52, 40 slots per family and SNR level and 200 slots of the strong
   family (seed 7002). Every pair of SECOND_RATIO (2 to 32) and
   SIDELOBE_RATIO ``round(10**((34 - m) / 10))`` (margin m from 3 to 16 dB) is
   applied to the same profiles. For each pair the duplicates are counted as
   in "Threshold and occasion length" and pooled over the families of each
   input level, and the worst input level counts. The calibration takes the
   largest SECOND_RATIO, then the largest SIDELOBE_RATIO, whose worst share is
   at most 0.5 %. Where no pair reaches that, it takes the pair with the
   lowest worst share (the larger ratios on a tie) and marks the length with
   ``"within_limit": false``.
3. Common values. The register keys of model/calibration.json hold the
   highest THRESHOLD and the lowest SECOND_RATIO and SIDELOBE_RATIO of the
   calibrated lengths. They are the most conservative values and are meant
   for any other N. The values of each length are kept under ``"lengths"``,
   and the statistics runs use them at that length. Set these registers for
   the N that you configure.

The limit of step 2 is half the requirement. A tighter one cannot be reached,
because at the THRESHOLD of step 1 the noise alone puts far reports into the
user slots, about 0.3 % of the detected users. Within the limit the largest
SECOND_RATIO is taken because it finds the weaker user of a pair most often.
A large SECOND_RATIO lets the delay sidelobes of a user in its own beam
through as second candidates (at N = 64, SECOND_RATIO 13 gave 3.5 % and 32 gave
76 % duplicates), so the share rises steeply above the value chosen.

model/calibration.json sets no DELAY_RULES by hand. When you set the window
and guard by hand, calibrate THRESHOLD and the ratios again for them with
``--delay-rules W G``, because the guard changes the floor and the pair
separation of the user runs.

The SNR levels of the user runs are peak-cell SNRs of 10, 13, 16, 20, 25, 30,
40 and 50 dB over the mean noise cell power, converted to SNR per antenna per
bin with the coherent gain ``10 log10(N T1**2 / T2)``, plus the strongest
level of the family. The users of one occasion stay inside the gain plan: the
users that share a beam sum to no more than the strongest user g, and all users
of the occasion together with four sigma of noise stay inside the 12-bit input.

.. list-table:: User families
   :header-rows: 1

   * - Family
     - Users per occasion
     - Placement
   * - single
     - 1
     - beam position uniform in 1 to 30, delay uniform in 0 to 256 cells
   * - midway
     - 1
     - beam position b + 0.5, delay uniform
   * - pair
     - 2
     - one beam position, delays ``max(G + 1, ceil(512 / N))`` plus 0 to 1 cell apart on either side, the second 0 to 12 dB weaker
   * - several
     - 4
     - beams at least 2 apart or delays more than two match windows apart
   * - strong
     - 2
     - at the strongest level only, one midway between beams and one anywhere, at least 2 beams apart

The calibration gave the values below (runs/stats-points.md).

.. list-table:: Calibration
   :header-rows: 1

   * - N
     - W, G
     - THRESHOLD
     - SECOND_RATIO
     - SIDELOBE_RATIO
     - Worst duplicate share
     - Pair second found
   * - 16
     - 8, 16
     - 4200 (16.4, 12.2 dB)
     - 10
     - 251
     - 0.42 %
     - 49 %
   * - 64
     - 2, 4
     - 3820 (14.9, 11.7 dB)
     - 8
     - 251
     - 0.46 %
     - 59 %
   * - 139
     - 1, 2
     - 3743 (14.6, 11.7 dB)
     - 6
     - 251
     - 0.36 %
     - 51 %
   * - 251
     - 1, 2
     - 3769 (14.7, 11.7 dB)
     - 13
     - 251
     - 0.41 %
     - 59 %

SIDELOBE_RATIO 251 (a margin of 10 dB) had the lowest share at every length,
and every ratio from 251 down to 63 gave the same share.

Check the registers on fresh seeds with

.. code-block:: text

   make stats-points MODEL_CORES=6

which runs ``stats-noise`` (10,000 noise-only slots per point, seed 8001) and
``stats-users`` (60 slots per family and level, 300 slots of the strong family,
seed 9001) at the twelve points N = 16, 64, 139 and 251 by sigma 13, 26 and
52, writes the summaries and build/model/stats-points/points.md, and exits
with status 1 when any point misses a requirement or lacks a summary.
``make stats-lengths`` runs the noise and the user families at N = 23, 46,
91 and 182 and sigma 13 with the common registers, the lowest mean cell power
of each power-shift band, and exits with status 1 when a length misses. On
commit 90cbd6e every length met both requirements, with false alarms of
0.007 % to 0.017 % (worst bound 0.022 %) and duplicates of 0.04 % to 0.24 %
(worst bound 0.35 %, runs/stats-lengths.md).

Slot and occasion descriptors
-----------------------------

Replay stream
~~~~~~~~~~~~~

The replay FIFO carries 33-bit entries ``{hdr, word[31:0]}``. Each replayed slot
starts with two header entries (hdr = 1), followed by 8 x 12N sample words
(hdr = 0): the lane regions of occasion 0 for lanes 0 to 3, then those of
occasion 1. Region (o, L) holds antennas 16L to 16L+15 of occasion o, antenna
by antenna and each antenna's bins in order.

.. list-table:: Slot header words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - H0
     - 31:23
     - ring index, 0 to 340
   * - H0
     - 22
     - gap: slots were missed before this one
   * - H0
     - 21
     - replayed after a core reset
   * - H0
     - 20
     - damaged: radio loss, framing or CRC error in this slot
   * - H0
     - 19:8
     - slot number from the SOF block
   * - H0
     - 7:0
     - bin count N
   * - H1
     - 31:20
     - first missed slot number (0 without a gap)
   * - H1
     - 19:8
     - number of missed slots, saturating at 4095 (0 without a gap)
   * - H1
     - 7:0
     - 0

The core drops entries until it sees two header entries in a row. While
CORE_CTRL bit 0 is clear it takes no first header entry, so the stream waits in
the replay FIFO. A header that
arrives while a slot is in progress aborts that slot: its remaining occasions
produce no records and the new slot starts. A bin count outside 16 to 251 makes
the core skip the slot's 8 x 12N words (N taken as 251 when above, 16 when
below) and report it with the damaged flag and no users.

Occasion descriptor
~~~~~~~~~~~~~~~~~~~

Inside the core every occasion carries a 64-bit descriptor from the unpacker to
the report records (``occ_desc_t`` in rtl/core/prach_pkg.sv).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - slot number
   * - 51
     - occasion
   * - 50:47
     - flags: bit 0 damaged, bit 1 replayed, bit 2 gap, bit 3 reserved (0)
   * - 46:43
     - weight set index
   * - 42:34
     - ring index
   * - 33:26
     - bin count N
   * - 25:14
     - first missed slot
   * - 13:2
     - missed slot count
   * - 1:0
     - 0

Report records
~~~~~~~~~~~~~~

Every record is four 32-bit words. W0 is common to both types.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Bits
     - USER record (type 1)
     - SLOT record (type 2)
   * - W0
     - 31:28
     - type
     - type
   * - W0
     - 27:24
     - flags (as in the descriptor)
     - flags
   * - W0
     - 23:20
     - weight set index
     - weight set index
   * - W0
     - 19
     - occasion
     - 1
   * - W0
     - 18
     - rank: 0 first candidate, 1 second
     - 0
   * - W0
     - 17:12
     - 0
     - 0
   * - W0
     - 11:0
     - slot number
     - slot number
   * - W1
     - 31:16
     - angle
     - ring index (24:16), 0 (31:25)
   * - W1
     - 15:0
     - delay
     - users in occasion 0 (15:8), users in occasion 1 (7:0)
   * - W2
     - 31:29
     - 0
     - first missed slot (31:20)
   * - W2
     - 28:24
     - beam
     - missed slot count (19:8)
   * - W2
     - 23:0
     - peak power P
     - 0 (7:0)
   * - W3
     - 31:24
     - cell
     - 0 (31:24)
   * - W3
     - 23:0
     - floor used, ``min(Fu, 2**24 - 1)`` in 1/16 LSB
     - bin count (23:16), candidates in occasion 0 (15:8), in occasion 1 (7:0)

For every slot that the core processes, the records leave in this order: the
USER records of occasion 0 in ascending beam (within a beam the first candidate
before the second), those of occasion 1, then one SLOT record. The candidate
and user counts of the SLOT record go up to 64 per occasion, and the candidate
count leaves out suppressors. The SLOT record is sent for every processed slot, with or without users.
It is the slot's end marker: once the report link has sent it, the slot's ring
entry is released.

Slot ring and speed bridge
--------------------------

The SDRAM holds 8,388,608 words in 4 banks of 4,096 rows of 512 columns. A word
address A maps to column A[8:0], bank A[10:9] and row A[22:11], so consecutive
rows fall in different banks.

.. list-table:: Ring layout
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - lane region
     - 12 x 251 = 3,012 words, rounded up to whole rows
     - 3,072 words (6 rows)
   * - slot
     - 4 lanes x 2 occasions x 3,072
     - 24,576 words (48 rows)
   * - ring
     - 8,388,608 / 24,576 = 341.3
     - 341 slots
   * - region (o, L) of ring slot r
     - 24,576 r + 3,072 (4o + L)
     - row aligned

The bridge writes each lane's words in bursts of up to 64 words starting at a
multiple of 64 inside the region, so no burst crosses a row end. Replay reads
the regions in the same bursts.

The read data of a READ reaches clk_sdram READ_LATENCY = 7 cycles after the
controller decides the column command, with the phases and assumed figures of
the SDRAM budget below. doc/units/bridge.rst gives the derivation.

After a reset of clk_sdram the SDRAM may still be in a full-page burst. If the
part was initialised before, the controller drives BURST TERMINATE with CKE high
while it is held in reset, PRECHARGE ALL ten cycles after the release, and then
the normal initialisation. A part that was never initialised sees CKE low and
no command.

Every ring entry is in one of four states: free, writing, stored, replayed. The
bridge keeps three pointers: write (the entry being written), replay (the next
entry to replay) and release (the oldest entry not released). The release
pointer only moves when the report link returns a release with a ring index
inside the occupied range. A release carries the ring index of the slot whose
SLOT record was sent and releases every entry up to it.

Protocol checks
~~~~~~~~~~~~~~~

The ring's ordering and replay rules were model-checked in Murphi before the
bridge RTL was written (model/murphi/, `make model`). The message model covers
the lane writers, the ring, replay, the core with its reset, the report link's
releases and mode changes; the pipeline model covers the controller that reads
the ring state and writes it later. They found the rules below, which the RTL keeps:

* After a core reset the rewind waits until the release line has been quiet
  for 1,024 clk_sdram cycles. Without it, a release of an entry replayed
  before the reset arrived after the rewind and freed a reused entry that the
  core never saw. The report link must therefore return a record's release
  within 7 us of taking the record.
* A slot whose header went out before the reset carries the replayed flag when
  it is sent again.
* A release never falls between the two header words, because the core takes
  two headers in a row as the start of a slot.
* A read whose entry is released after it was scheduled becomes a NOP.
* A lane joins the open slot with its SOF only until the first lane has ended
  its frame. After that, an SOF on a lane outside its frame belongs to the
  next slot, closes the open one as damaged and stays at the lane head. With
  the earlier rule, in which such a lane took its next SOF into the open slot,
  one lane without lock damaged two slots, the one it missed and the next.
* The rule above needs the bridge to take every lane's SOF of a slot before
  any lane's end word of that slot is in its lane FIFO, which a lane skew of
  four bit times gives when slots are spaced as the lane format requires. An
  SOF taken later would close the slot as damaged although its number
  matches, and open a second slot with the same number. That slot is damaged
  too, and since its number is not one more than the last, the gap rule below
  gives it a gap of 4,095 slots from the next number.
* A clk_fh reset, by the host or by the relock sequencer, closes the open slot
  as damaged, as a clock loss does.

The models check ownership, data, order and deadlock, and the message model
also checks that the ring can always drain. Each run takes under five minutes.
Their sizes and what they leave out are in doc/units/bridge.rst.

Capture modes
~~~~~~~~~~~~~

In streaming mode the bridge stores slots with an even slot number and checks
but drops the odd ones. In burst mode it stores every slot for BURST_LENGTH
slots from the next SOF after the mode is armed, then returns to idle. When the
ring is full, the slot is dropped and counted, and the next stored slot carries
the gap flag.

Damaged and missed slots
~~~~~~~~~~~~~~~~~~~~~~~~

A stored slot is marked damaged when any lane reports a CRC error, a short or
long frame, lost block lock, a FIFO overflow or a slot number or bin count that
differs from the SOF that opened the slot, or when the radio clock is lost
during it. A damaged slot is
still replayed and processed, and all its records carry the flag. Regions that
the radio did not fill hold stale data. A slot whose bin count is outside 16 to
251 is always damaged, because its frames never fill the regions of the
clamped count exactly: above 251 the words beyond both regions are dropped,
and below 16 the EOF arrives before the regions are full.

A slot opens at the first SOF and closes when every lane has ended its frame
(EOF, abort or an SOF in the frame), when the radio clock is lost or clk_fh is
reset, or when, after some lane has ended, an SOF arrives on a lane outside its
frame. That SOF is not taken into the closing slot, so a lane that sent no
frame in one slot joins the next one and only the slot that it missed is
damaged. For this rule a lane has ended as soon as the word that ends its frame
is in its lane FIFO, because its last words may still be on their way to the
SDRAM when the next slot's SOF arrives on the other lanes.

The bridge remembers the slot number of the SOF that opened the last slot,
stored or not. When the next opening SOF's number is not one more (modulo
4096), the missing slots
form a gap. The first missing number and the count are accumulated and given to
the next stored slot, whose SLOT record carries them with the gap flag.

Fronthaul lane format
---------------------

Each lane carries 36-bit blocks, sent most significant bit first: a 4-bit sync
header and 32 payload bits. The header is 1001 for data and 0110 for control.
Other headers are errors. The payload is scrambled with the self-synchronous
scrambler ``1 + x**39 + x**58``, running over payload bits only, in the order
sent. The descrambled bit is ``d(i) = s(i) xor s(i-39) xor s(i-58)`` on the
received payload bits s.

A lane frame is an SOF control block, 24 N data blocks and an EOF control block.
Idle control blocks fill the rest of the slot.
The radio must not start a slot before the bridge has taken the last words of
the slot before, which the 0.5 ms slot gives.

.. list-table:: Control blocks
   :header-rows: 1

   * - Block
     - Payload
   * - IDLE
     - 0x00000000
   * - SOF
     - 31:28 = 0xA, 27:24 = 0, 23:12 slot number, 11:8 = 0, 7:0 bin count N
   * - EOF
     - the CRC-32 of the frame, the first control block after 24 N data blocks

The scrambler starts from all zeros at the start of each lane's stream and runs
on over every block, control blocks and idles included.

The CRC is CRC-32 as in IEEE 802.3 (reflected, initial value and final XOR
0xFFFFFFFF), computed over the unscrambled payloads of the SOF and data blocks,
each word taken as four bytes, bits 7:0 first. A data block of lane L holds
occasion 0 then occasion 1, each as 12N payload words of lane region (o, L).

Interfaces between units
------------------------

Every unit boundary below is valid-qualified. A stream with a ready signal moves
a word at each rising edge where valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Path
     - Clock
     - Signals
   * - receiver to lane FIFO L
     - clk_fh
     - lane_valid, lane_kind[1:0] (0 data, 1 SOF, 2 EOF, 3 abort), lane_data[31:0]; EOF data bit 0 is CRC good, bit 1 length good
   * - lane FIFO L to bridge
     - clk_sdram
     - 34-bit entries {kind, data}, valid and ready
   * - bridge to replay FIFO
     - clk_sdram
     - 33-bit entries {hdr, word}, valid and ready
   * - replay FIFO to core
     - clk_core
     - 33-bit entries, valid and ready
   * - core to report FIFO
     - clk_core
     - 33-bit entries {first, word}, first marks W0 of a record
   * - report link to bridge
     - clk_rpt to clk_sdram
     - four-phase release: rel_req, rel_index[8:0] held stable, rel_ack
   * - register bus, one port per target domain
     - clk_host to each
     - four-phase: req, we, addr[15:0], wdata[31:0] held stable; ack, rdata[31:0]

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Method
   * - clk_fh
     - clk_sdram
     - lane words
     - lib_async_fifo per lane, Gray pointers and a Gray count of the words that start or end a frame
   * - clk_sdram
     - clk_core
     - replay entries
     - lib_async_fifo
   * - clk_core
     - clk_rpt
     - report records
     - lib_async_fifo
   * - clk_rpt
     - clk_sdram
     - slot release
     - four-phase handshake, index held stable while requested
   * - clk_sdram
     - clk_fh
     - ECLKSYNCB STOP, CLKDIVF RST, receiver controls
     - static levels, clk_fh reset released after clk_fh toggles
   * - clk_fh
     - clk_sdram
     - receiver status, error counters
     - lib_sync2 on levels, Gray-coded counters
   * - clk_fh
     - clk_sdram
     - clock presence
     - toggle through lib_sync2
   * - clk_host
     - clk_sdram, clk_core, clk_rpt
     - register bus
     - four-phase handshake, request and data held stable, timeout
   * - clk_host
     - every domain
     - reset requests
     - asynchronous assertion into lib_reset_sync
   * - every domain
     - clk_core
     - trace events
     - lib_pulse_sync
   * - clk_core, clk_fh
     - clk_sdram
     - domain in reset (core rewind, receiver held)
     - lib_sync2 on levels
   * - clk_sdram
     - clk_rpt
     - release acknowledge
     - lib_sync2, four-phase
   * - clk_sdram, clk_core, clk_rpt
     - clk_host
     - register acknowledge and read data, domains in reset
     - lib_sync2 on ack and levels; read data held stable before ack rises
   * - clk_fh
     - clk_sdram
     - trained delay taps
     - lib_sync2 on a level that changes once per training
   * - clk_sdram
     - clk_fh
     - IDDRX2F reset from the relock sequencer
     - static level while clk_fh is stopped
   * - clk_sdram_rd
     - clk_sdram
     - SDRAM read data
     - direct flop to flop, 2.625 ns from the capture edge to the next clk_sdram edge, bounded in the routed check

Resets
------

Every domain has its own lib_reset_sync, asserted asynchronously and released on
the third edge of its own clock. The reset pin (rst_n_pin) resets every domain.
The host can hold each domain other than clk_host in reset through RESET_CTRL,
and can pulse the clk_host reset. The relock sequencer holds clk_fh in reset
while the radio clock is absent, while it restarts the fronthaul clock, and
while the receiver is disabled. The inputs of each synchronizer and the release
order are given in the clock and reset plan below.

Every lib_async_fifo has a reset input on each side. A reset on either side
resets both sides, and neither side accepts or offers a word until both have
left reset: the write side drops ready and the read side drops valid.

No port accepts a transfer while the logic behind it is in reset:

* The USB port holds usb_rd_n, usb_wr_n and usb_oe_n high and releases the bus.
* A register bus target holds its acknowledge low and does not sample the
  request, so the master times the access out.
* The SDRAM controller drives CKE low and no command before the part was first
  initialised, BURST TERMINATE after, and never drives dq.
* Each report lane's ODDRX1F is held in reset and the lane stays low.
* The release handshake stays idle: clk_rpt drops rel_req in its reset, and
  clk_sdram leaves a request unacknowledged until it is out of reset. rel_index
  has no reset and keeps the last index sent, because the bridge can still
  take a request that its synchronizer carried when clk_rpt entered reset.
* The fronthaul has no flow control. Words that arrive while clk_fh is in reset
  are not taken, and the bridge closes the slot that they belong to as damaged.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it clears
     - What the neighbours see
   * - clk_fh
     - block lock, framing, eye training, the clk_fh side of the error counters, lane FIFOs
     - the bridge closes the slot in progress as damaged; the receiver totals in clk_sdram keep their values; training reruns after release
   * - clk_sdram
     - ring pointers and metadata, SDRAM controller, bridge and receiver registers, relock sequencer, lane and replay FIFOs
     - the relock sequencer restarts in state 1 and holds clk_fh in reset, so the receiver restarts its clock, retrains and relocks; the SDRAM sees BURST TERMINATE while the domain is held if it was initialised before; the core sees the replay stream stop and aborts its slot at the next header; unreleased slots are lost; the gap count restarts at the first SOF after the reset, so slots missed during the reset are not flagged as a gap; a release still on its way frees nothing and counts as a release error
   * - clk_core
     - unpacker, correlator, lanes, IFFT, profile, merge, core and trace registers, replay and report FIFOs (the weight and trace memories keep their contents)
     - the bridge flushes the replay FIFO, waits until the release line has been quiet for 1,024 clk_sdram cycles and rewinds the replay pointer to the release pointer; every rewound slot whose header had gone out before the reset is replayed with the replayed flag
   * - clk_rpt
     - report link, report FIFO
     - records in the FIFO are lost; the core holds its record output until the FIFO leaves reset; the next SLOT record sent releases every slot up to it
   * - clk_host
     - host port, register bus master, host registers
     - RESET_CTRL clears, so every held domain is released; an access in progress is abandoned; the master starts no access while a target's acknowledge is still high; the USB port takes no word until the reset ends

Register bus
~~~~~~~~~~~~

The master in clk_host raises req with we, addr and wdata stable, the target
answers with ack (and rdata for a read), the master drops req, and the target
drops ack. An access that gets no ack within 1,024 clk_host cycles ends with an
error status to the host. The master then keeps req, we, addr and wdata as they
were until the target raises and drops ack, so a late acknowledge always
completes the access it belongs to. Meanwhile every new access to that target
ends at once with an error. A write that timed out can still take effect. A
target in reset holds ack low and does not sample req.

Inside each target domain, rb_target turns the four-phase handshake into a local
register port that the domain's units share: ``reg_req`` (one-cycle pulse),
``reg_we``, ``reg_addr[15:0]`` and ``reg_wdata[31:0]``, stable from reg_req until
the answer, and ``reg_ack`` (one-cycle pulse, in the same cycle as reg_req or
later) with ``reg_rdata[31:0]``. A unit answers only the addresses it owns; the
domain's glue answers every other address with 0, at once (in clk_sdram one
cycle after reg_req). Address bits 15:12
select the domain: 0 clk_host, 1 clk_sdram, 2, 4, 5 and 8 to 15 clk_core, 3
clk_rpt.

RTL conventions
---------------

The RTL is SystemVerilog that Yosys (read_slang), Verilator and Icarus Verilog
accept. The design gates no clock: every unit that idles holds its registers
with clock enables, so no clock gate wrapper is needed. Every clock is ``clk`` or ``clk_<domain>``, every reset an active-low
``rst_n`` released synchronously. Ports are flat vectors. Packages hold
parameters and field positions. Every block RAM, clock divider, synchronizer,
divider and I/O cell is a wrapper from rtl/lib, mapped to ECP5 primitives in
rtl/tech/ecp5 and modelled behaviourally in rtl/lib/sim. The one exception is
the fraction division of the beam merge, which stops after eight quotient bits
because frac saturates at 128 (``(|num| 256) // den >= 128`` exactly when
``2 |num| >= den``). It is part of the merge, because lib_divider always runs
the full width of its dividend.

Library cells
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports and parameters
     - ECP5 mapping
   * - lib_sync2 #(W)
     - clk, rst_n, d[W-1:0], q[W-1:0]; two flops
     - fabric flops
   * - lib_reset_sync
     - clk, arst_n, rst_n; asserts asynchronously, releases after three clk edges
     - fabric flops
   * - lib_pulse_sync
     - src_clk, src_rst_n, src_pulse, dst_clk, dst_rst_n, dst_pulse; toggle based, src pulses at least 4 destination cycles apart
     - fabric flops
   * - lib_async_fifo #(W, AW, OUTPUT_REG, MARKS)
     - wr_clk, wr_rst_n, wr_valid, wr_ready, wr_data, wr_mark, wr_count[AW:0]; rd_clk, rd_rst_n, rd_valid, rd_ready, rd_data, rd_count[AW:0], rd_marked; depth 2**AW, first-word fall-through from a two-word output stage, two-sided reset; OUTPUT_REG = 1 reads through the RAM output register with a three-word stage and one more read cycle from write to rd_valid (lane FIFOs); MARKS = 1 stores wr_mark beside each word and sets rd_marked while a marked word is in the FIFO (lane FIFOs, doc/units/bridge.rst)
     - lib_ram_2clk and Gray pointers
   * - lib_ram_1clk #(W, AW, READ_OLD)
     - clk, wr_en, wr_addr, wr_data, rd_en, rd_addr, rd_data; read data one cycle after rd_en, unchanged otherwise; with READ_OLD = 1 (default) a read of the address being written returns the old data, with READ_OLD = 0 it is undefined and the user must avoid it
     - DP16KD pseudo dual port
   * - lib_ram_2clk #(W, AW, OUTPUT_REG)
     - wr_clk, wr_en, wr_addr, wr_data, rd_clk, rd_en, rd_addr, rd_data; as lib_ram_1clk with two clocks, and OUTPUT_REG as in lib_ram_1clk
     - DP16KD pseudo dual port
   * - lib_rom #(W, AW, FILE)
     - clk, rd_en, rd_addr, rd_data; contents from a generated hex file
     - DP16KD with initial contents
   * - lib_divider #(NW, DW)
     - clk, rst_n, start, dividend[NW-1:0], divisor[DW-1:0], busy, done, quotient[NW-1:0], remainder[DW-1:0]; unsigned, one quotient bit per cycle, divisor 0 gives all ones
     - fabric
   * - lib_pll_*
     - one module per PLL configuration, clki, rst, clkop, clkos, clkos2, lock
     - EHXPLLL
   * - lib_eclk_sync
     - eclki, stop, eclko
     - ECLKSYNCB
   * - lib_clk_div2
     - clki, rst, cdivx
     - CLKDIVF, DIV "2.0"
   * - lib_delay
     - a, loadn, move, direction, z, cflag; 128 taps of 25 ps
     - DELAYF
   * - lib_iddr_x2
     - d, eclk, sclk, rst, alignwd, q[3:0]; q[0] is the earliest bit
     - IDDRX2F
   * - lib_oddr_x1
     - sclk, rst, d0, d1, q; d0 leaves first
     - ODDRX1F
   * - lib_lvds_in, lib_lvds_out
     - p, n, o / i, p, n
     - LVDS input and output buffers
   * - lib_io_in_reg #(W), lib_io_out_reg #(W), lib_io_bidir_reg #(W)
     - (clk, pin, q), (clk, d, pin), (clk, d, oe, q, pin); single data rate registers in the I/O cell, without reset because an ECP5 I/O cell shares one set and reset line
     - I/O cell flops (IFS1P3DX, OFS1P3DX)
   * - lib_io_bidir_in_reg #(W)
     - (clk, clk_in, d, oe, q, pin); input register in the I/O cell on clk_in, output data and enable registers in fabric flops on clk, for pins that capture on another phase than they launch
     - IFS1P3DX and fabric flops

Core structure
--------------

The core top ``prach_core`` (clk_core) contains these instances, which the
testbenches probe by name.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Outputs probed
   * - u_unpack
     - core_unpack
     - occasion start with descriptor, samples x (valid, antenna, bin, I, Q)
   * - u_corr
     - core_correlator
     - y_valid, y_antenna[5:0], y_bin[7:0], y_re[15:0], y_im[15:0], y_sum[16:0] and the tag
   * - u_lanes
     - core_lanes (weight store, broadcast tree, 32 lanes)
     - bank_full pulse with descriptor; drain data
   * - u_ifft
     - core_ifft
     - out_valid, out_beam[4:0], out_pos[7:0] (bit-reversed position), out_re[17:0], out_im[17:0]
   * - u_profile
     - core_profile
     - power writes (beam, cell, P), floor per beam (beam, F, Fu, T), candidates (beam, rank, cell, P)
   * - u_merge
     - core_merge
     - report records

Between u_lanes and u_ifft the bank handshake is: ``bank_full`` (pulse, with
``bank_id`` and the 64-bit descriptor) when the last antenna of an occasion has
been written, and ``bank_free`` (pulse with ``bank_id``) when the drain has read
the last point. The unpacker starts an occasion only when its bank is free, so
no stall reaches the lanes. The drain port takes ``drain_valid``,
``drain_bank``, ``drain_beam[4:0]`` and ``drain_bin[7:0]`` and returns
``drain_out_valid``, ``drain_re[17:0]`` and ``drain_im[17:0]`` after a fixed
latency. Bins at and above N are not read; the IFFT feeds zeros for them.

Model files
-----------

The model writes one folder per scenario. Every file is text with one record a
line, fields separated by one space, each field in hexadecimal without a prefix,
zero-padded to the width of its bit count, and signed fields in two's
complement at that width. The first line of each file is a comment starting with
``#`` that names the fields. Testbenches write the same formats from the RTL, so
a plain text comparison decides a match.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Fields (bits)
   * - scenario.json
     - the scenario
     - configuration, users, seeds, resolved register fields, blocks per slot
   * - weights.hex
     - weight, per weight set
     - set(4) beam(5) antenna(6) wr(16) wi(16)
   * - laneL.blk
     - 36-bit block of lane L, in the order sent, idles included
     - block(36)
   * - replay.hex
     - replay stream entry
     - hdr(1) word(32)
   * - corr.hex
     - correlator output
     - slot(12) occ(1) antenna(6) bin(8) y_re(16) y_im(16)
   * - lanes.hex
     - accumulator after antenna 63
     - slot(12) occ(1) beam(5) bin(8) re(18) im(18)
   * - ifft.hex
     - IFFT output in natural cell order
     - slot(12) occ(1) beam(5) cell(8) re(18) im(18)
   * - profile.hex
     - profile cell
     - slot(12) occ(1) beam(5) cell(8) p(24)
   * - floor.hex
     - beam: own floor F, floor used Fu and threshold T, all in 1/16 LSB
     - slot(12) occ(1) beam(5) floor(28) used(28) threshold(28)
   * - cand.hex
     - candidate or suppressor (report 0), before the merge, rank 0 before rank 1
     - slot(12) occ(1) beam(5) rank(1) report(1) cell(8) pm(24) p0(24) pp(24) floor(24)
   * - reports.hex
     - report record
     - w0(32) w1(32) w2(32) w3(32)

The stage files from corr.hex to cand.hex hold the occasions that the core
drains, slot by slot in replay order and occasion 0 before occasion 1. A
skipped slot (bin count outside 16 to 251) has lines only in replay.hex and
reports.hex. In scenario.json the registers are the fields that the core
samples: threshold, sidelobe_ratio, second_ratio, delay_manual, delay_window,
second_guard, floor_average, shift_manual and power_shift. When a manual bit
is clear its fields keep their reset values (window 1, guard 2, shift 8), and
the core uses W(N), G(N) and s(N) instead.

Generated tables
~~~~~~~~~~~~~~~~

The root generator's table is rtl/gen/zc_table.hex: 1,024 lines, line theta
holding ``{s[11:0], c[11:0]}`` as six hexadecimal digits. The IFFT twiddles come
from rtl/gen/fft_twiddle.hex: 256 lines, line e holding ``{ws[17:0], wc[17:0]}``
of ``exp(+j 2 pi e / 256)`` as nine hexadecimal digits. A twiddle of stage s with
exponent e over length L = 256 / 4**s is line ``e 4**s``. Both files are written
by model/gen_tables.py.

Core back end
~~~~~~~~~~~~~

``core_back`` holds the IFFT, power, profile store, peak search and merge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - bank_full, bank_full_id, bank_full_desc[63:0]
     - in
     - an occasion is complete in bank bank_full_id
   * - bank_free, bank_free_id
     - out
     - the drain has read the bank's last point
   * - drain_valid, drain_bank, drain_beam[4:0], drain_bin[7:0]
     - out
     - drain read request to the lanes
   * - drain_out_valid, drain_re[17:0], drain_im[17:0]
     - in
     - drain read data, in request order
   * - skip_valid, skip_desc[63:0]
     - in
     - a slot that the unpacker skipped; it gets a SLOT record with no users
   * - skip_ready
     - out
     - room for a skipped slot; the unpacker holds the replay stream until it is high
   * - cfg_threshold[15:0], cfg_sidelobe_ratio[15:0], cfg_second_ratio[15:0]
     - in
     - from THRESHOLD, SIDELOBE_RATIO and SECOND_RATIO, sampled once per occasion
   * - cfg_delay_window[3:0], cfg_second_guard[5:0], cfg_delay_manual
     - in
     - from DELAY_RULES, sampled once per occasion; W(N) and G(N) replace W and G while cfg_delay_manual is low
   * - cfg_floor_average, cfg_shift_manual, cfg_power_shift[3:0]
     - in
     - from FLOOR_CTRL, sampled once per occasion; s(N) replaces the shift while cfg_shift_manual is low
   * - rec_valid, rec_ready, rec_first, rec_word[31:0]
     - out, in, out, out
     - record words to the report FIFO
   * - user_count_inc, slot_count_inc
     - out
     - one pulse per USER and SLOT record

core_back keeps occasion 0's user and candidate counts until occasion 1 of the
same slot and ring index has been merged, then writes the SLOT record. When
occasion 0 of a new slot arrives while it still holds an occasion 0, it drops
that pending slot without a record, because the unpacker aborted it.

With rec_ready held high, the merge of an occasion must end within 16,383
cycles of the cycle in which the occasion starts its drain, with up to 64
candidates and 64 users and at every N. Its end is the later of bank_done for
its profile bank and its last record word (for occasion 1 the SLOT record
counts too). At N = 16 occasions start 8,192 cycles apart, so occasion k+2
takes the profile bank of occasion k at cycle 16,384 and never waits for it.

External interface timing
-------------------------

Each budget below joins the routed figures of one place and route with the
figures that nextpnr does not model. Every figure marked "assumed" is a typical
value for the device class or the board, not checked against a datasheet or
measured, and its row names the document or measurement that would replace it.
Replace them before a board is built.

The routed figures come from commit 62e2a99, seed 1 (``make io-timing``). They
are nextpnr's own delays: the global and edge clock networks have one fixed
delay to every load, and pads, buffers, the package, the clock-to-output of an
I/O register and the clock cells ECLKSYNCB and CLKDIVF have none. Because
nextpnr does not time paths to and from pins, these budgets are kept by the I/O
register placement (``make io-regs``) and the clock phases.

``make io-timing`` ends its report with a table of budget rows, in the order of
the routed tables below. To refresh the routed figures from another run, copy
that table into the routed tables here and recompute the margins.
``make io-budget-check HOLD_RUN=<run>`` fails when a routed row here differs
from the run by more than 0.01 ns, or when a row is missing, extra or moved.

.. list-table:: Assumed figures of the 3.3 V I/O cells (SDRAM, USB FIFO)
   :header-rows: 1

   * - Figure
     - Value
     - Source of the real figure
   * - I/O register or ODDRX1F clock to output, to the I/O cell output
     - 0.5 ns (assumed)
     - ECP5 family data sheet, external switching characteristics
   * - output buffer and package, LVCMOS33
     - 3.4 ns (assumed)
     - ECP5 family data sheet and the package's IBIS model
   * - input buffer and package, LVCMOS33, data or clock
     - 0.5 ns (assumed)
     - ECP5 family data sheet and the package's IBIS model
   * - I/O cell input path from PADDI to the input register
     - 0.45 ns (assumed)
     - ECP5 family data sheet
   * - I/O register setup and hold
     - 0.5 ns each (assumed)
     - ECP5 family data sheet
   * - board trace each way
     - 0.5 ns (assumed)
     - board layout

SDRAM
~~~~~

An ECP5 I/O cell has one clock for its input and output registers, so the data
pins cannot capture on one phase and launch on another inside the cell. The
controller therefore launches command, address, dqm and cke from I/O-cell
registers on clk_sdram (period 7.0 ns), launches write data and the data output
enable from fabric flops on clk_sdram placed beside the pins, and captures read
data in the I/O-cell input registers on PLL A's third output (clk_sdram_rd),
from which it is re-registered into clk_sdram. The SDRAM clock leaves through an
ODDRX1F on PLL A's second output. PLL A steps its phases by 1/32 of the period
(0.219 ns).

.. list-table:: Routed figures (commit 1be0e17, seed 4)
   :header-rows: 1

   * - Path
     - Pins
     - Min (ns)
     - Max (ns)
   * - clk_sdram_out phase after clk_sdram
     - 1
     - 5.031
     - 5.031
   * - PLL A to the sd_clk ODDRX1F clock pin
     - 1
     - 0.150
     - 0.150
   * - sd_clk I/O cell to pad
     - 1
     - 0.100
     - 0.100
   * - PLL A to the command I/O register clock pins
     - 23
     - 0.150
     - 0.150
   * - command I/O cell to pad
     - 23
     - 0.100
     - 0.100
   * - dq write data, PLL A to pad through the fabric flops
     - 32
     - 1.058
     - 1.983
   * - dq output enable, PLL A to pad through the fabric flops
     - 32
     - 0.653
     - 1.709
   * - clk_sdram_rd phase after clk_sdram
     - 1
     - 4.375
     - 4.375
   * - PLL A to the dq input register clock pins
     - 32
     - 0.150
     - 0.150
   * - dq pad to I/O cell
     - 32
     - 0.050
     - 0.050
   * - PLL A through the dq input registers to the clk_sdram flops
     - 32
     - 1.067
     - 1.735

The fabric rows run from PLL A's output through the clock network, the flop's
clock to output and the routed net to the pad. The last row runs from PLL A's
clk_sdram_rd output through the input register (nextpnr's fixed 0.5 ns from
clock to INFF) to the clk_sdram flops.

.. list-table:: Assumed SDRAM figures
   :header-rows: 1

   * - Figure
     - Value
     - Source of the real figure
   * - SDRAM input setup tIS, hold tIH
     - 1.5 ns, 0.8 ns (assumed)
     - SDRAM data sheet
   * - SDRAM access time tAC at CL3, output hold tOH
     - 5.5 ns, 2.5 ns (assumed)
     - SDRAM data sheet
   * - skew between outputs of the same kind in the same banks
     - 0.5 ns (assumed)
     - ECP5 family data sheet and board layout
   * - PLL A jitter at a 3.571 MHz phase detector
     - 0.3 ns peak to peak (assumed)
     - ECP5 family data sheet, PLL characteristics

All times below are taken from a clk_sdram edge at PLL A's output.

.. list-table:: Write and command path
   :header-rows: 1

   * - Figure
     - Value
   * - SDRAM clock at the SDRAM pin
     - 9.681 ns (5.031 + 0.150 + 0.5 + 0.100 + 3.4 + 0.5)
   * - command at the SDRAM pin
     - 4.650 ns (0.150 + 0.5 + 0.100 + 3.4 + 0.5), so the clock follows by 5.031 ns
   * - write data at the SDRAM pin
     - 4.958 to 5.883 ns (1.058 to 1.983 + 3.4 + 0.5)
   * - phase used
     - 23/32 of the period, 5.031 ns (258.75 degrees)
   * - command margins
     - setup 3.03 ns (5.031 - 1.5 - 0.5), hold 0.67 ns (7.0 - 5.031 - 0.8 - 0.5)
   * - write data margins
     - setup 1.80 ns (9.681 - 5.883 - 1.5 - 0.5), hold 0.98 ns (7.0 + 4.958 - 9.681 - 0.8 - 0.5)

The clock and the command reach their I/O cells with the same routed delays,
so only the phase and the skew remain between them. The output enable reaches
its pads 0.653 to 1.709 ns after PLL A's output, never later than the write
data.

.. list-table:: Read path
   :header-rows: 1

   * - Figure
     - Value
   * - data window at the FPGA pad, modulo 7.0 ns
     - 1.681 to 5.681 ns (9.681 + 5.5 + 0.5 = 15.681, and 9.681 + 7.0 + 2.5 + 0.5 = 19.681)
   * - window at the input register
     - 2.681 to 6.681 ns (0.5 + 0.050 + 0.45 later)
   * - capture phase
     - 20/32 of the period, 4.375 ns (225 degrees), so the register's clock arrives at 4.525 ns
   * - margins
     - setup 1.34 ns (4.525 - 2.681 - 0.5) and hold 1.66 ns (6.681 - 4.525 - 0.5) before jitter, 1.19 ns and 1.51 ns after it
   * - re-register into clk_sdram
     - data at the clk_sdram flops 5.442 to 6.110 ns (4.375 + 1.067 to 1.735), their clock at 7.150 ns, so setup 1.04 ns against the flop's 0 ns setup, and hold 5.06 ns against the edge at 0.150 ns and the flop's 0.232 ns hold; the crossing check bounds the same path

The SDRAM clock output and the capture register get the same routed clock
delay, so the window at the register follows the SDRAM clock phase alone. At
the earlier capture phase of 14/32 (3.062 ns) the window opened only 0.53 ns
before the capture edge, which left -0.12 ns of setup after jitter on the
routed figures of commit 3d1f3e4; 20/32 centres the capture edge in the window
and still leaves 1.04 ns for the re-register into clk_sdram.

With every data register on clk_sdram and the SDRAM clock at 180 degrees, the
window at the input register would be 1.15 to 5.15 ns and the register's clock
would arrive at 0.15 ns, 1.0 ns before the window opens and 2.0 ns after the
previous one closes. This is the case that the separate capture phase removes.

Fronthaul
~~~~~~~~~

The unit interval at 600 Mb/s is 1,667 ps. The receiver trains each lane's
DELAYF so that the IDDRX2F samples the centre of the eye, so the static phase
between the forwarded clock and each lane drops out of the budget. The DELAYF
range of 128 x 25 ps = 3.2 ns covers about two unit intervals, so a window
between two data edges is always inside the range.

.. list-table:: Routed figures (commit 62e2a99, seed 1)
   :header-rows: 1

   * - Path
     - Pins
     - Min (ns)
     - Max (ns)
   * - fh_clk_p pad to the IDDRX2F ECLK pins
     - 4
     - 0.350
     - 0.350
   * - fh_clk_p pad to the IDDRX2F CLK pins through CLKDIVF
     - 4
     - 0.500
     - 0.500
   * - fh_data pad to I/O cell
     - 4
     - 0.050
     - 0.050
   * - DELAYF output to IDDRX2F DI
     - 4
     - 0.100
     - 0.100

Every routed figure is the same on the four lanes, so the routed paths add a
static phase of 0.200 ns between the clock at ECLK and the data at DI (before
the DELAYF setting and the unmodeled buffers, ECLKSYNCB and CLKDIVF), which the
training removes, and no lane-to-lane spread. The 0.150 ns between ECLK and CLK
is inside the IDDRX2F gearing, which the SDF does not time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source of the real figure
   * - unit interval
     - 1,667 ps
     -
   * - radio transmit jitter and skew within a lane
     - 200 ps (assumed)
     - radio unit data sheet
   * - channel inter-symbol interference
     - 250 ps (assumed)
     - cable and board channel measurement
   * - IDDRX2F setup and hold window
     - 300 ps (assumed)
     - ECP5 family data sheet, high-speed I/O interfaces
   * - forwarded clock and ECLK jitter
     - 100 ps (assumed)
     - radio unit and ECP5 family data sheets
   * - DELAYF step error, half a tap each side
     - 25 ps (tap of 25 ps assumed)
     - ECP5 family data sheet
   * - margin left
     - 792 ps, 396 ps each side of the sampling point
     -

Lane to lane skew of up to four bit times and the radio's frequency offset are
handled in logic: per-lane block lock removes the skew, and the lane FIFOs and
the slot ring absorb the offset.

USB FIFO
~~~~~~~~

The bridge chip drives usb_clk at 100 MHz (10 ns). Inputs are captured and
outputs launched in I/O registers on usb_clk.

The output registers of usb_rd_n, usb_wr_n and usb_oe_n, and the output enable
registers of usb_data and usb_be, are preset registers (OFS1P3BX, written to
the bitstream as REGSET SET). The global set/reset of configuration sets them,
so the strobes are high and the bus is released before the first usb_clk edge,
while the host port is still in reset. In reset every next value of these
registers is inactive, and each usb_clk edge loads it, so the port takes no
word until its reset ends and then takes the word that the chip offered.

A reset from the board pin is asserted asynchronously, so the edge that follows
it can still complete a read. usb_reset_n follows the same pin without a
synchronizer and holds the bridge chip in reset as well, so both ends of the
bus restart together. A reset from RESET_CTRL bit 8 starts only after the port
has stopped reading, as the interface document states.

.. list-table:: Routed figures (commit 62e2a99, seed 1)
   :header-rows: 1

   * - Path
     - Pins
     - Min (ns)
     - Max (ns)
   * - usb_clk pad to the I/O register clock pins
     - 41
     - 0.250
     - 0.250
   * - USB input pad to I/O cell
     - 34
     - 0.050
     - 0.050
   * - USB I/O cell to output pad
     - 39
     - 0.100
     - 0.100

The times below are taken from a usb_clk edge at the FPGA's usb_clk pin, and
the usb_clk trace is taken as 0 ns. A real trace adds its delay to the input
setup margin and takes it from the output setup margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source of the real figure
   * - chip clock to output
     - 7.0 ns (assumed)
     - bridge chip data sheet
   * - chip input setup, hold
     - 3.0 ns, 0.5 ns (assumed)
     - bridge chip data sheet
   * - usb_clk at the I/O registers
     - 0.750 ns (0.5 + 0.250)
     -
   * - input data at the I/O registers
     - 8.500 ns (7.0 + 0.5 + 0.5 + 0.050 + 0.45)
     -
   * - output at the chip pin
     - 5.250 ns (0.750 + 0.5 + 0.100 + 3.4 + 0.5)
     -
   * - input setup margin
     - 10.750 - 8.500 - 0.5 = 1.75 ns
     -
   * - output setup and hold margins
     - 10.0 - 5.250 - 3.0 = 1.75 ns, 5.250 - 0.5 = 4.75 ns
     -

The input hold margin is not budgeted, because the chip's minimum clock to
output is not among the assumed figures.

Report link
~~~~~~~~~~~

The report lanes leave through ODDRX1F on clk_rpt at 300 Mb/s with no forwarded
clock, so the receiver recovers the clock. The unit interval is 3,333 ps.

.. list-table:: Routed figures (commit 62e2a99, seed 1)
   :header-rows: 1

   * - Path
     - Pins
     - Min (ns)
     - Max (ns)
   * - PLL B to the ODDRX1F clock pins
     - 2
     - 0.150
     - 0.150
   * - report lane I/O cell to pad
     - 2
     - 0.100
     - 0.100

Both lanes get the same routed delays, so the routed paths add no skew between
them. ODDR duty-cycle distortion of 150 ps (assumed, ECP5 family data sheet,
LVDS outputs) and PLL B jitter of 150 ps (assumed, ECP5 family data sheet, PLL
characteristics) leave an eye of 3,033 ps at the pins. The skew of the two
output buffers and their package paths is not modeled.

Clock and reset plan
--------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency and phase
     - Network
     - Drives
   * - clk25
     - pin A4, ULC_GPLL0T_IN
     - 25 MHz
     - PLL inputs
     - PLL A and PLL B reference only
   * - eclk_fh
     - fh_clk_p on pin G2 (PCLKT6_1) through ECLKSYNCB
     - 300 MHz from the radio, within 100 ppm of the local clocks; no phase relation to them
     - bank 6 edge clock
     - IDDRX2F of the four lanes, CLKDIVF
   * - clk_fh
     - CLKDIVF divide by 2 beside the ECLKSYNCB
     - 150 MHz, aligned to eclk_fh by the CLKDIVF
     - global
     - receiver lanes, lane FIFO write sides, clock-presence counter
   * - clk_sdram
     - PLL A CLKOP
     - 142.857 MHz (constrained at 143 MHz), the phase reference of PLL A
     - global
     - receiver control and relock sequencer, bridge, SDRAM controller, lane FIFO read sides, replay FIFO write side, its register target
   * - clk_sdram_out
     - PLL A CLKOS
     - 142.857 MHz, 23/32 of a period (258.75 degrees, 5.03 ns) after clk_sdram
     - global
     - the ODDRX1F of sd_clk only
   * - clk_sdram_rd
     - PLL A CLKOS2
     - 142.857 MHz, 20/32 of a period (225 degrees, 4.375 ns) after clk_sdram
     - global
     - the sd_dq input registers only
   * - clk_core
     - PLL B CLKOS
     - 50 MHz
     - global
     - unpacker to merge, weight store, trace, replay FIFO read side, report FIFO write side, its register target
   * - clk_rpt
     - PLL B CLKOP
     - 150 MHz, from the same VCO as clk_core and treated as unrelated to it
     - global
     - report link and its ODDRX1F, report FIFO read side, its register target
   * - clk_host
     - usb_clk on pin B12 (PCLKT1_0)
     - 100 MHz from the bridge chip; no phase relation to the other clocks
     - global
     - host port, register bus master, host registers

Neither PLL is ever reset (RST is tied low), so the board reset does not stop
them. A PLL that loses lock resets the domains it feeds.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Domain
     - Asserted by any of
     - Synchronizer
   * - clk_fh
     - rst_n_pin low, RESET_CTRL bit 0, the relock sequencer's request (every relock state but 0 and 6, and while clk_sdram is in reset)
     - lib_reset_sync on clk_fh in fh_clocking
   * - clk_sdram
     - rst_n_pin low, PLL A not locked, RESET_CTRL bit 1
     - lib_reset_sync on clk_sdram
   * - clk_core
     - rst_n_pin low, PLL B not locked, RESET_CTRL bit 2
     - lib_reset_sync on clk_core
   * - clk_rpt
     - rst_n_pin low, PLL B not locked, RESET_CTRL bit 3
     - lib_reset_sync on clk_rpt
   * - clk_host
     - rst_n_pin low, the 15-cycle request of RESET_CTRL bit 8
     - lib_reset_sync on usb_clk
   * - clk_host reset pulse counter
     - rst_n_pin low
     - lib_reset_sync on usb_clk
   * - clk_fh clock-presence counter
     - rst_n_pin low
     - lib_reset_sync on clk_fh

Each synchronizer releases its domain on the third edge of the domain's clock
after its last input is released. A domain whose clock has stopped therefore
stays in reset, which is the case of clk_fh while the radio is absent.

After the reset pin rises, clk_host leaves reset three usb_clk edges later,
clk_sdram three edges after PLL A locks, and clk_core and clk_rpt three edges
after PLL B locks. The order among these four is free, because every crossing
between them is a two-sided lib_async_fifo, a four-phase handshake or a
synchronized level, none of which passes a word until both sides are out of
reset. clk_fh is always released last. The relock sequencer releases it only
after clk_sdram is out of reset, the radio clock has been stable for 64 changes
of the clock-presence toggle, ECLKSYNCB and CLKDIVF have been restarted, and
clk_fh has toggled again (state 6 of RX_STATUS).

Synthesis drives every asynchronous reset of a domain from one inverter after
its lib_reset_sync. Each such net with 400 or more flip-flop loads (clk_core,
clk_sdram, clk_fh and clk_rpt) is moved onto a global network through a DCCA
at place and route (flow/promote_resets.py), so the design uses 11 of the 16
global networks. The routed delay of each reset from its synchronizer to the
farthest flip-flop is given in runs/pnr-full.md.

The pin plan with every port, its pin, bank and standard is in doc/pins.rst,
generated by flow/check_pins.py.

Unit notes
----------

Each unit's own rules, the cycle budgets that follow from them and the choices
made while writing it are in doc/units/. They add to this document and do not
repeat it.

.. list-table::
   :header-rows: 1

   * - Notes
     - Content
   * - doc/units/fh.rst
     - eye training, block lock, frame checks, relock sequence and its time (1.76 ms worst case, 3.6 slots)
   * - doc/units/bridge.rst
     - slot open and close rules, ring counts and release walk, scheduler efficiency, FIFO depths, Murphi models and their findings
   * - doc/units/core-front.rst
     - header search and abort, skip, occasion start conditions, weight commit, broadcast tree, lanes and drain timing
   * - doc/units/core-back.rst
     - drain grid, IFFT pipeline, profile banks, merge order and its cycle budget at N = 251 and N = 16
   * - doc/units/host.rst
     - USB command handling, register bus master and timeout, report link framing and release timing, trace
   * - doc/units/lib.rst
     - library cells, the two-sided FIFO reset and the primitive models
   * - doc/units/model.rst
     - the model, signal levels, stage accuracy, estimator bias, taper and calibration
   * - doc/units/crossings.rst
     - the routed crossing check
   * - doc/units/hold.rst
     - the routed hold check and the routed interface figures
   * - doc/units/tb-front.rst, doc/units/tb-top.rst, doc/units/signoff.rst
     - the testbench models, the benches and what each test covers
