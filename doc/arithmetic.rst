Arithmetic
==========

This note defines every result of the engine bit by bit. The reference model
and the RTL follow it exactly, so a single differing bit in an output beat is
a fault.

Notation
--------

All quantities are integers. For a shift ``s``:

- ``shr(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1`` (round half
  up), ``x`` for ``s = 0`` and ``x * 2^(-s)`` for ``s < 0``;
- every shift amount is first clamped to the range -16 to 40;
- ``sat(x, n)`` clamps ``x`` to ``-2^(n-1)`` .. ``2^(n-1) - 1``.

Samples and conversions
-----------------------

A sample of field ``f`` is a 20-bit two's complement integer ``m`` with the
value ``m * 2^e_f``, where ``e_f`` is ``FIELD_EXP[f]`` (8-bit signed).

FP32 to sample: ``m = sat(round_half_even(x * 2^(-e_f)), 20)``, computed
exactly. A NaN gives 0. Infinities and values that saturate set the sticky
``input_saturated`` status bit, as does a NaN. Subnormal inputs are taken at
their exact value. Fields that the stream format marks as ignored never set
the bit.

Sample to FP32: the exact value ``m * 2^e_f``, rounded to nearest even where
it would be subnormal, flushed to +0 below the smallest subnormal and
saturated to the largest finite value of its sign above the largest; zero
is +0.

Coefficients are 16-bit two's complement integers ``c`` with the value
``c * 2^e_k``, where ``e_k`` is ``COEF_EXP[k]`` of their kind: buoyancy for
b_x, b_y, b_z; normal moduli for lambda + 2 mu and lambda; shear moduli for
mu_xy, mu_xz, mu_yz. Grid spacing and time step are folded into them.

Derivative operator
-------------------

A derivative of field ``f`` along one axis at one point takes four taps
``a, b, c, d`` of that field. With forward stagger they are the samples at
offsets -1, 0, +1, +2 along the axis; with backward stagger at -2, -1, 0, +1.
A tap outside the tile is 0.

::

    T = 73728 * (c - b) - 2731 * (d - a)
    D = shr(T, 8)

``73728 / 65536`` is 9/8 and ``2731 / 65536`` is 1/24 to within 1.22e-4
relative, so ``D`` is the fourth-order staggered difference in units of
``2^(e_f - 8)``, with eight guard bits. ``|D|`` stays below ``2^29``.

Stagger along x and y is set per field and axis by ``STAGGER``. Along depth it
is fixed by where each field sits on the staggered grid: szz, vx and vy are
differentiated forward, sxz, syz and vz backward.

Sums and products
-----------------

The derivatives that update field ``u`` are shifted to the sum exponent
``es_u = SUM_EXP[u]`` before they are added:

::

    A = sat(shr(D, es_u - e_f + 8), 22)
    S = sat(A_1 + A_2 + ..., 20)

A sum ``S`` is multiplied by its coefficient and rescaled to the exponent of
the field it updates:

::

    R = sat(shr(S * c, e_u - es_u - e_k), 22)

The new sample is ``sat(old + R_1 + R_2 + ..., 20)``. Any of these
saturations sets the bank's ``sts_saturated``, but only in updates of planes
0 to ``T * D - 1``: the lead-in and drain positions never set it.

.. list-table:: Velocity phase
   :header-rows: 1

   * - field
     - sums
     - coefficient
   * - vx
     - Dx(sxx) + Dy(sxy) + Dz(sxz)
     - b_x
   * - vy
     - Dx(sxy) + Dy(syy) + Dz(syz)
     - b_y
   * - vz
     - Dx(sxz) + Dy(syz) + Dz(szz)
     - b_z

.. list-table:: Stress phase
   :header-rows: 1

   * - field
     - first sum, coefficient
     - second sum, coefficient
   * - sxx
     - Dx(vx), lambda + 2 mu
     - Dy(vy) + Dz(vz), lambda
   * - syy
     - Dy(vy), lambda + 2 mu
     - Dx(vx) + Dz(vz), lambda
   * - szz
     - Dz(vz), lambda + 2 mu
     - Dx(vx) + Dy(vy), lambda
   * - sxy
     - Dy(vx) + Dx(vy), mu_xy
     - 
   * - sxz
     - Dz(vx) + Dx(vz), mu_xz
     - 
   * - syz
     - Dz(vy) + Dy(vz), mu_yz
     - 

Each phase needs nine derivatives and at most nine products, so nine
derivative operators and nine 20 x 16 multipliers serve both phases.

The velocity update of plane ``P`` reads the old stress of planes ``P - 2`` to
``P + 2`` and the coefficients of plane ``P``. The stress update of plane
``P - 2``, in the same sweep, reads the new velocity of planes ``P - 4`` to
``P`` and the coefficients of plane ``P - 2``. Its own old value and the old
velocity come from the input stream. Coefficients of a plane are taken from
the sweep in which that plane's velocity arrived.
