R02: solver amplitude range
===========================

The reference model (commit ca6acfd specification) ran the workload signal for eight
windows. The first amplitude was clamped to its smallest value in 92 to 97 percent of the
update slots, so errors below about ``R_00/1024`` were never corrected and the mean
squared error stopped near 8e-7 against a noise floor of 2e-8.

.. list-table:: Mean ``|e0|^2`` in window 7 and the third-order tap of delay 0 (target 0.1)
   :header-rows: 1

   * - Amplitude range, first-amplitude offset
     - Clamped slots
     - Error
     - ``v(3,0)``
   * - 4 to 2^-9, -14 (specified)
     - 93%
     - 8.6e-7
     - 0.038
   * - 2^-2 to 2^-13, -10
     - 100%
     - 1.7e-7
     - 0.064
   * - 2^-2 to 2^-13, -18
     - 12%
     - 1.5e-7
     - 0.069

With the range lowered by four bits and the first amplitude at twice the estimate
``sqrt(P)/R_00`` (offset -18), the rule works as intended and the error falls fivefold.
Commit 03fc9f4 made that the specification. The third-order tap still converges slowly,
which the model test suite keeps as an expected failure.
