Bit-exact model
===============

The model in model/ computes the detector's data path in integer numpy
arithmetic, stage by stage, with every width, rounding and saturation of the
specification. Each hardware stage is one function named after it
(``root_generator``, ``correlator``, ``beam_lanes``, ``ifft``, ``power``,
``own_floor``, ``peak_search``, ``beam_merge`` and so on in
model/datapath.py), so you can follow a value from the RTL into the model line
by line. Floating point is used only to synthesize the radio's samples, to
build the weight set and the tables, and in the statistics. model/README.md
lists the commands, the scenario keys and the file rules.

A scenario runs through the same steps as the hardware. The samples of each
slot are packed into lane frames, scrambled and written as 36-bit blocks. The
bridge model descrambles them again, checks CRC and length, stores the slots
that the capture mode keeps and builds the replay stream with its header
words. The core model unpacks the replay words and processes both occasions.
Each intermediate result goes to its own file, so a testbench can find the
first stage at which the RTL differs.

Signal levels
-------------

The fixed-point chain has a gain that depends on N, on the taper and on the
power shift s. With ``T1`` and ``T2`` the sums of the taper and of its square
(40.42 and 30.37 for the default set), the mean noise power per profile cell is

.. code-block:: text

   E[P] = N sigma**2 T2 / 2**(11 + s)

and a user with amplitude g on a beam gives ``P = (g T1 N)**2 / 2**(12 + s)``
at its cell. The automatic shift s(N) = round(log2 N) keeps E[P] within a
factor of two over every N. The accumulators saturate when ``g T1 > 2**15``.
The SNR of a peak over the mean noise power per cell is
``SNR + 10 log10(N T1**2 / T2)``, which is 41.3 dB for N = 251.

.. list-table:: Noise levels used by the scenarios, automatic shift
   :header-rows: 1

   * - N
     - s
     - sigma
     - E[P]
     - On-beam SNR at which the lanes saturate
   * - 251
     - 8
     - 26
     - 9.8
     - 26.9 dB
   * - 64
     - 6
     - 70
     - 72.6
     - 18.3 dB
   * - 32
     - 5
     - 100
     - 148
     - 15.2 dB
   * - 16
     - 4
     - 150
     - 334
     - 11.6 dB

The short scenarios predate the gain plan, so their sigma lies above its
supported range of 13 to 52. They still exercise every rule, but their false
alarms are not those of a calibrated setting.

Floor and candidates
--------------------

The floor of a beam leaves out the cells within the guard G of its strongest
cell n1, so a single user no longer raises its own threshold. The model takes
the mean of the other 255 - 2G cells with the specification's reciprocal and
keeps four fraction bits. ``FloorStore`` holds the own floors and tags of the
last occasion 0 and 1, and ``process_occasion`` asks it, before the floor is
used, whether the previous slot counts. ``run.core`` carries one store over
every stored slot of a scenario, so a scenario's slots must be compared as a
sequence.

The first candidate is the strongest cell and the second the strongest local
maximum outside the guard. ``candidate_cells`` finds both for every beam with
array operations on (..., 256) profiles, so the statistics can pass a batch of
occasions. The merge compares cells within the delay window W of each other,
over both ranks.

Stage accuracy
--------------

Each fixed-point stage is compared with a floating-point version of the same
stage on random inputs. The SQNR is the reference power over the power of the
difference. The IFFT's maximum error is bounded by the rounding of its eight
butterfly levels (0.71 LSB each in magnitude, not attenuated by later levels in
the worst case) and three twiddles (0.71 LSB of rounding plus 1.1e-5 of the
magnitude from the coefficients), which gives 12 LSB for inputs up to 2**16 per
part.

.. list-table:: Stage accuracy, model/tests/test_stages.py
   :header-rows: 1

   * - Stage
     - Input
     - Limit
     - Measured
   * - correlator (table phase and amplitude, rounding to 16 bits)
     - 64 x 251 samples, sigma 500
     - SQNR above 50 dB
     - 55.1 dB
   * - beam lanes (per-term rounding, 18-bit accumulation)
     - y with sigma 4,000, default weights
     - SQNR above 65 dB
     - 73.7 dB
   * - IFFT against numpy.fft.ifft
     - 50 blocks uniform in +-2**16
     - SQNR above 60 dB, error below 12 LSB
     - 70.5 dB, 3.39 LSB (1.00 LSB rms)
   * - power at s = 8
     - X with sigma 3,000
     - SQNR above 70 dB
     - 105.0 dB

The IFFT is also checked bit for bit against a plain element-by-element
version of the specification's stage loops.

Estimator bias
--------------

The interpolation fits a parabola to linear power, so it pulls an estimate
towards the nearest beam or cell. Without noise, at N = 251, the model gives
these errors (the sign reverses for offsets above one half).

.. list-table:: Interpolation error without noise, N = 251
   :header-rows: 1

   * - Offset from the beam or cell
     - 0
     - 0.125
     - 0.25
     - 0.375
     - 0.5
   * - angle error (beams)
     - 0.000
     - -0.090
     - -0.160
     - -0.176
     - -0.004
   * - delay error (cells)
     - 0.000
     - -0.121
     - -0.227
     - -0.277
     - -0.004

At N = 64 the delay error at a quarter cell is only -0.016, because the
256-point profile then samples the delay response four times more finely.

Default weight set
------------------

The taper is a 64-element Dolph-Chebyshev window designed for 34 dB, with a
peak sidelobe level of -34.0 dB and a taper loss of 0.75 dB. Between two beams
the response falls by 2.3 dB. Every beam that is not adjacent to the strongest
beam is at least 1.5 beams from the user, and over a fine grid of directions
its response is at most 31.7 dB below the strongest beam. This is the
suppression that the sidelobe rule can rely on. Tapers designed for 30 dB and
38 dB give 27.4 dB and 24.1 dB, the latter because its main lobe reaches past
1.5 beams.

Calibration
-----------

``make stats-calibrate`` picks the two registers from seeds of its own and
writes them to model/calibration.json, which every later statistics run reads.
It works at N = 251 and sigma = 26. For another occasion length or noise level,
``python3 -m model stats-calibrate --bins N --sigma S`` writes its registers into
its output folder instead. The specification ("Threshold and occasion length")
says when the N = 251 values hold elsewhere.

THRESHOLD comes from 4,000 noise-only slots (seed 7001). For each beam and
slot, the largest THRESHOLD at which the beam is still a candidate in either
occasion is ``ceil(256 P / F) - 1``. THRESHOLD is set one above the value
exceeded by 0.03 % of the 128,000 beam-slots, which leaves a factor of three
to the 0.1 % target.

SIDELOBE_RATIO is ``round(10**((S - G) / 10))`` with S = 34 dB. The margin G
is the smallest of 3, 4, 5, 6, 8, 10, 12, 14 and 16 dB that gives no duplicate
among single users at random directions and delays, 500 users at each SNR from
-15 dB to 20 dB in 5 dB steps (seed 7002). Noise on a far sidelobe that is just
above the threshold lifts it well above its noise-free level, so the margin is
much larger than the 2.3 dB difference between the taper's sidelobe and the
31.7 dB suppression. The results are in runs/stats-noise.md.

Decisions
---------

These rules were needed to write the model and are not in the specification.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule taken
   * - SIDELOBE_RATIO of 0
     - The rule ``P_c R < M`` would drop every candidate but the strongest,
       while the specification says that R = 0 drops nothing. The model turns
       the sidelobe rule off when R = 0.
   * - Correlator saturation
     - Parts of conj(z) never exceed 2047, so the largest product rounds to
       32,752 and the 16-bit saturation never acts. The model keeps it.
   * - Lane saturation
     - The model sums the lane terms without saturating wherever the sum of
       their magnitudes stays below 2**17, where saturation after every
       addition cannot act. Other accumulators are summed term by term with
       the saturation. The two forms are compared in the unit tests.
   * - Rounding of the default weights
     - Half away from zero, as for the tables.
   * - Scrambler
     - All zeros at the start of each lane's stream, then continuous over every
       block. Control block payloads are scrambled too.
   * - Input rounding
     - Scenario samples are rounded half up and saturated to 12 bits.
   * - Gap of the first slot
     - The first slot of a stream has no predecessor, so it never has a gap.
   * - Bin counts outside 16 to 251
     - 252 to 255 make a skipped slot. The bridge keeps the first 12 x 251
       words of each lane in each region and marks the slot damaged, the core
       sends a SLOT record with no users and leaves the floor tags alone.
       Counts below 16 are refused, because their regions would hold stale
       SDRAM words.
   * - Weight set per slot
     - A set given for a slot applies from that slot of the stream on, stored
       or not.
   * - Register fields
     - A scenario is run with one register setting for all its slots. A
       DELAY_RULES setting that the register refuses is refused by the model.
   * - clk_core reset
     - ``core_reset_before`` clears both floor tags before the slot. The model
       adds no replayed flag unless ``replayed`` is set on the slot.

The model has no notion of time, so it leaves out everything that depends on
it: when a reset lands in a slot, slots dropped because the ring is full,
slots aborted by a header in mid-slot, clock loss and relock. The testbenches
derive the expected records for these cases from the model's records of the
slots concerned.

Verification
------------

``make model-test`` runs the unit tests in model/tests: CRC-32 check value and
byte order, scrambler taps, round trip and resynchronization, sample packing,
lane frames parsed back to samples, short and long frames, planted bit errors,
every stage's SQNR and the IFFT against the stage loops, saturation after every
accumulator addition and the lanes against their saturating form, the floor
without the guard, threshold and both candidates, the sidelobe rule (with
S = 30 dB and G = 3 dB, R = 501, a candidate 31 dB below the strongest at its
delay is dropped and one 26 dB below is kept), grouping ties, interpolation
edge cases, records with the rank bit, descriptors, header words, gaps and
capture modes, and the field widths of every model file. The statistics code
is tested too: the binomial bound, the matching rule, and the batch path
against the occasion path. The statistics tests still call the release 1.0
data path functions and fail until the statistics code follows the new
interface.

``make model-plant`` copies the model, plants one error in each copy and runs
the tests on it. Eight of its entries still name lines of the release 1.0
data path (the lane rounding, the old ``power``, ``noise_floor``,
``peak_search``, ``within_one_cell`` and three merge comparisons), so it stops
at the first of those until the list is redrawn. A failing statistics test would
also count as a catch there, so the list must run on a passing suite.
