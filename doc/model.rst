Reference model
===============

The reference model is a bit-exact description of the pnc data path and chirp
control in Python. Every arithmetic step is computed on Python integers, so the
model has no rounding of its own, and the testbench compares the RTL with it
beat for beat. Floating point and numpy are used only to make the synthetic
radar signal and to measure the residual phase noise.

Structure
---------

``model/pnc_model.py`` holds one function for each step of the specification:
``mix``, ``reference_filter``, ``cordic``, ``unwrap``, ``fit_sums`` and
``detrend`` form the extractor, ``estimate``, ``smooth`` and ``interpolate``
the estimator, and ``rotate`` the rotator. ``chirp_detail`` runs one chirp and
returns its intermediate values (``y``, ``v``, ``phi``, ``u``, ``S1``, ``S2``,
``slope`` and ``r`` of every member lane, then ``common``, ``private``, ``a``
and the stored angles ``A``). ``sequence`` replays the sample lanes cycle by
cycle and finds the chirps, their members and the settings that each one
latched, and ``run`` turns them into the expected beats. The filter
coefficients come from ``model/fir_coeffs.py``. Run on a case folder, the
model checks the folder's ``expect.hex``, or prints the intermediate values of
one chirp with ``--chirp N``.

``model/radar_signal.py`` makes the samples and ``model/make_cases.py`` writes
the cases in ``tests/cases``, whose format the Test cases document describes.
``model/check_model.py`` measures the residual phase noise below.

The model asserts the widths that the RTL relies on: ``y`` within 17 bits, the
CORDIC registers within 21 bits, ``u`` within 24 bits, and ``common``,
``private``, ``a`` and ``A`` before the wrap within 18 bits. A case that broke
one of them would stop the generator.

Chirp control
-------------

The model reads the chirp rules as follows, and the cases keep clear of the
boundaries where another reading would give a different result.

* A start word joins the newest chirp when it arrives at most ``WINDOW``
  cycles after that chirp's opening (a difference equal to ``WINDOW`` joins),
  the lane has not yet been part of that chirp, and the chirp's latched mask
  enables the lane.
* Otherwise, when the newest chirp is still open, the lane has not been
  part of it, and the start arrives less than ``1024 - WINDOW`` cycles after
  that chirp's opening, the start is late. The lane is ignored until its
  next start word and is absent from the chirp.
* Otherwise the start word opens a new chirp if ``ENABLE`` and the lane's
  mask bit are set at that cycle. This includes a lane that has completed the
  newest chirp while other lanes are still finishing it, which is how
  back-to-back chirps open.
* Start words in one cycle are taken in lane order. The lowest lane that
  opens a chirp gives it its ``txid``, and every enabled lane above it joins.
  A lower lane whose start would be late stays out, where the specification
  has every enabled lane join, and no case has such a start.
* A member counts its own cycles without a valid word from its start word
  on. A member that joined ``W`` cycles after the opening is dropped in its
  ``min(176, 255 - W) + 1``-th such cycle, after the start words of that
  cycle, since its 1,024th word can then no longer come within 1,200 cycles
  of its start word and within 1,279 cycles of the opening, and its later
  words are ignored.
* The members used by the estimator are the lanes that completed. A chirp
  with no such lane is refused by the model, because the specification gives
  the member count as 1 to 4.

Signal and phase noise
----------------------

Every chip's LO phase is the shared reference noise plus the chip's private
noise. A chirp sent by chip ``t`` and received by chip ``k`` carries
``phi_t - phi_k`` on every channel of chip ``k``, because every target is
taken to be near enough that the noise has no range delay. The shared
reference noise therefore cancels in the samples, and the estimator's common
component holds the transmitter's private noise measured against the mean of
the members. The transmitting chip's own lane sees no phase noise. The noise
is sampled on the core-cycle grid at the lane's start cycle plus four cycles
per sample index.

.. list-table:: Signal
   :header-rows: 1

   * - Part
     - Value
   * - Near-range reflection
     - Designated channel only, amplitude 12,000 (7,000 to 18,000 in
       ``separate``), beat 0.55 MHz + 0.27 MHz per chip within 40 kHz. The
       tuning word matches the chip's beat, and the coupling from transmitter
       ``t`` adds 11 kHz times ``(t - k)`` within 3 kHz, which the line fit
       removes
   * - Targets
     - Three per case, on every channel, 6.8 to 12.5 MHz, amplitude 600 to
       2,400, with a phase step across the 16 channels. They lie outside the
       reference filter's pass band on the designated channel
   * - Receiver noise
     - Complex Gaussian, 10 LSB rms in I and in Q
   * - Private noise (``workload``, ``separate``, ``lane3``, ``settings``)
     - Random walk of 4 mrad rms per core cycle, plus first-order components
       with corners of 20 kHz (80 mrad rms) and 200 kHz (30 mrad rms), all
       through a 1 MHz one-pole loop filter
   * - Shared reference noise
     - Random walk of 6 mrad per core cycle, first-order components at
       20 kHz (100 mrad) and 300 kHz (30 mrad), 1 MHz loop filter
   * - Modulation (``pm200k``, ``pm500k``)
     - 0.35 rad sinusoid at 200 kHz or 500 kHz on each chip's private phase,
       with a random start phase per chip

Samples are rounded to 16 bits, and the generator stops if any would clip.

Residual phase noise
--------------------

The phase error of every member lane is measured against the same chirp
without phase noise (targets, reflection and receiver noise), by the phase of
the sum over the lane's four channels of each sample times the conjugate of
its noise-free value. The error is unwrapped, a straight line is removed from
each chirp, because the canceller removes its own line fit by design, and the
mean square is summed over lanes and chirps. The residual is the corrected sum
over the uncorrected one. Only samples whose two interpolation estimates and
their smoothing neighbours have complete filter windows are counted (samples
30 to 225 at 48 taps). The last column gives the same figure over the whole
chirp, which includes the truncated filter windows and the held angles at
both ends.

.. list-table:: Residual phase noise at REF_TAPS = 16 (``python3 model/check_model.py``)
   :header-rows: 1

   * - Case
     - Uncorrected (mrad rms)
     - Corrected (mrad rms)
     - Residual (dB)
     - Linear model (dB)
     - Bound (dB)
     - Whole chirp (dB)
   * - ``workload``
     - 59.2
     - 5.3
     - -20.9
     - -20.9
     - -18.5
     - -20.0
   * - ``pm200k``
     - 180.2
     - 2.0
     - -39.2
     - -45.1
     - -34.8
     - -33.4
   * - ``pm500k``
     - 307.5
     - 10.8
     - -29.1
     - -29.3
     - -27.5
     - -27.9
   * - ``pm500k``, angles half a sample late
     - 307.5
     - 
     - -23.5
     - -23.7
     - -27.5, must be exceeded
     - 

Samples 14 to 241 are counted at 16 taps. At 48 taps the same check gave
-21.6 dB, -40.3 dB and -32.8 dB for the three cases.

The check passes when every residual is at or below its bound and the late
variant of ``pm500k`` exceeds the bound and is at least 3 dB worse than the
aligned result. It was also run with the model's own interpolation moved half
a sample late, and then failed on both modulation cases and on the late
variant. ``python3 model/check_model.py N`` repeats the check for
``REF_TAPS`` = ``N``. At 56 taps it passed with a 500 kHz residual of -34.7 dB.

Bound
~~~~~

The bound is the linear model's residual plus the quantization floors, with
1.5 dB allowed for the spread of a finite record:

``bound = 10 log10((R * U + n * F) / U) + 1.5 dB``

where ``U`` is the summed uncorrected mean square, ``n`` the number of lane
chirps, ``R`` the linear model's ratio and ``F`` the sum of the floors.

The linear model treats the reference filter, the smoothing and the
interpolation as linear filters on the phase, with the same coefficients,
weights and sample positions as the specification. For a process with
stationary increments, any combination of samples whose weights sum to zero
has the variance ``-1/2 * sum(w_i * w_j * D(i - j))``, where ``D`` is the
expected squared phase change over a lag. The corrected error and the
detrended uncorrected phase are both such combinations, so ``R`` follows from
``D`` alone, which ``radar_signal.NoiseModel.structure`` gives in closed form
for each noise component and the loop filter. The difference of two
independent chips has twice the structure function of one.

For a sinusoid at frequency ``f`` the interpolation error alone is
``(1 - mu) D(4 mu) + mu D(4 (1 - mu)) - mu (1 - mu) D(4)`` at the weight
``mu`` of the later estimate, with ``D(x) = 1 - cos(2 pi f x / 27.5 MHz)``.
Averaged over the four weights 1/8, 3/8, 5/8 and 7/8, this is -34.4 dB of the
modulation power at 500 kHz and -50.3 dB at 200 kHz. The filter's gain at the
modulation frequency and the line fits bring the 500 kHz figure to the
-32.7 dB of the linear model. Angles applied half a sample late add an error
of ``|1 - exp(-j pi f / 27.5 MHz)|^2``, -24.9 dB at 500 kHz, which is the
limit that the alignment of the estimates at ``4j + 1.5`` removes.

.. list-table:: Floors, per lane and sample
   :header-rows: 1

   * - Floor
     - Value (mrad rms)
     - Source
   * - Rotator phase
     - 1.77
     - Angle rounded to 1/1024 turn, ``(2 pi / 1024)^2 / 12``
   * - Reference phase
     - 1.77
     - NCO phase truncated to 10 bits, taken whole although the filter
       removes part of it
   * - Vectoring
     - 0.36
     - Largest CORDIC error over the case's filter outputs
   * - Estimate noise
     - 0.36
     - Receiver noise through the filter, ``sigma^2 * sum(h^2) / A^2`` for
       reflection amplitude ``A``

At 200 kHz the rotator's 10-bit phase step, not the interpolation, sets the
corrected residual. The modulation cases run with ``SMOOTH`` at 0, because
the three-point smoothing also filters the modulation. At 48 taps and with
the reset weights of 2, the linear model gives -26.4 dB at 500 kHz and
-41.6 dB at 200 kHz.

Limits of the model
-------------------

The model computes each chirp alone from its 1,024 words, its latched
settings and its members. It does not model timing, overflow, resets, the
status registers or the FIFO and packer handshake, so every case assumes a
stream without loss. The signal uses floating-point sines and Gaussian numbers
from numpy's legacy generator, whose sequence is fixed. A different platform
may still round a rare sample differently, so the committed cases, not a
regenerated set, are the reference for the testbench.
