Numerics
========

The engine computes a leapfrog step in 20-bit fixed point with host-set
exponents, as the arithmetic note defines it. We measure what that costs by
running the same step in double precision, with no rounding anywhere, and
comparing it with the model's output beats. The double-precision step
(``model/double_model.py``) uses the same taps, stagger, tile boundaries and
coefficients, and the exact weights 9/8 and 1/24.

Method
------

The figures below come from::

    python3 model/numerics.py tests/cases/smoke tests/cases/materials

For every output field of every plane of the run we take the model's FP32
result and two double-precision references:

- the step from the FP32 input values, which gives the total error of the
  engine, input conversion included;
- the step from the inputs as the engine holds them (the 20-bit samples),
  which isolates the datapath.

Errors are given in LSB of the field (``2^FIELD_EXP``) and relative to the
largest magnitude of the exact new field. The exponents of both cases are
chosen by the case generator so that the largest sample uses about half of
the 20-bit range and nothing saturates. The smoke case is one tile of depth 4
in a nearly uniform rock. The materials case adds interfaces in x, y and z,
with the host's averages at the staggered points and shear moduli up to 26
times apart.

Results
-------

.. list-table:: smoke
   :header-rows: 1

   * - field
     - max (LSB)
     - RMS (LSB)
     - max (relative)
     - RMS (relative)
     - datapath max (LSB)
     - datapath RMS (LSB)
   * - ``vx``
     - 1.94
     - 0.502
     - 1.12e-05
     - 2.9e-06
     - 1.19
     - 0.375
   * - ``vy``
     - 1.65
     - 0.486
     - 9.97e-06
     - 2.93e-06
     - 1.04
     - 0.353
   * - ``vz``
     - 2.46
     - 0.739
     - 1.17e-05
     - 3.52e-06
     - 1.95
     - 0.572
   * - ``sxx``
     - 1.69
     - 0.548
     - 8.75e-06
     - 2.83e-06
     - 1.5
     - 0.468
   * - ``syy``
     - 2.63
     - 0.687
     - 1.52e-05
     - 3.98e-06
     - 1.85
     - 0.564
   * - ``szz``
     - 2.5
     - 0.637
     - 8.76e-06
     - 2.23e-06
     - 1.76
     - 0.541
   * - ``sxy``
     - 1.44
     - 0.453
     - 7.34e-06
     - 2.31e-06
     - 1.14
     - 0.346
   * - ``sxz``
     - 1.41
     - 0.423
     - 9.65e-06
     - 2.9e-06
     - 0.965
     - 0.332
   * - ``syz``
     - 1.09
     - 0.388
     - 8.19e-06
     - 2.91e-06
     - 0.711
     - 0.296

.. list-table:: materials
   :header-rows: 1

   * - field
     - max (LSB)
     - RMS (LSB)
     - max (relative)
     - RMS (relative)
     - datapath max (LSB)
     - datapath RMS (LSB)
   * - ``vx``
     - 2.89
     - 0.818
     - 1.08e-05
     - 3.07e-06
     - 2.53
     - 0.632
   * - ``vy``
     - 1.91
     - 0.539
     - 9.46e-06
     - 2.68e-06
     - 1.27
     - 0.402
   * - ``vz``
     - 2.28
     - 0.558
     - 1.06e-05
     - 2.6e-06
     - 1.51
     - 0.397
   * - ``sxx``
     - 4.74
     - 0.903
     - 2.02e-05
     - 3.86e-06
     - 3.57
     - 0.778
   * - ``syy``
     - 5.22
     - 0.991
     - 1.68e-05
     - 3.19e-06
     - 4.41
     - 0.837
   * - ``szz``
     - 2.75
     - 0.633
     - 1.19e-05
     - 2.73e-06
     - 2.36
     - 0.539
   * - ``sxy``
     - 1.62
     - 0.405
     - 9.98e-06
     - 2.49e-06
     - 1.44
     - 0.317
   * - ``sxz``
     - 1.65
     - 0.42
     - 9.33e-06
     - 2.38e-06
     - 1.24
     - 0.327
   * - ``syz``
     - 2.01
     - 0.445
     - 9.68e-06
     - 2.14e-06
     - 1.59
     - 0.352

The total error stays below 2.7 LSB in the smoke case and below 5.3 LSB in
the materials case, with an RMS error of at most one LSB. Relative to the
field's range that is 2e-5 at worst and 4e-6 RMS, well below the
discretization error of a fourth-order scheme at eight cells per wavelength.

Where the error comes from
--------------------------

Every step rounds once, and the roundings add:

- input conversion, 0.5 LSB of the source field;
- the derivative, 2^-9 LSB of the source field, which is negligible;
- each aligned derivative, 0.5 LSB of the sum exponent;
- each product, 0.5 LSB of the updated field;
- the weight 2731/65536 in place of 1/24, 1.22e-4 relative on the outer
  difference.

A rounding at the sum exponent reaches the updated field multiplied by the
coefficient and the product shift, ``|c| * 2^-(e_u - es_u - e_k)``. With
full-scale coefficients that gain is about 1 in the smoke case (product
shifts 15 to 18) and up to 4 in the materials case (product shifts down to
13), which is why the normal stresses of the materials case show the largest
figures. The stress fields also see the new velocity only at its 20-bit
resolution, so the velocity's rounding enters their derivatives. The
conversion to FP32 on the way out is exact for every sample, because a
20-bit sample always fits the 24-bit FP32 significand and an 8-bit exponent
never reaches the FP32 subnormal rounding range.

Choosing the exponents
----------------------

The host should set each ``FIELD_EXP`` so that the field's largest magnitude
uses most of the 20-bit range with room for one step's growth, and each
``SUM_EXP`` so that the largest sum does the same. A sum exponent that is too
fine saturates the aligned terms or the sum, and one that is too coarse loses
bits before the product. The saturation case shows the first (``STATUS``
bit 13 set), and the exponents case exercises negative align and product
shifts without saturation.
