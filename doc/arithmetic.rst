Arithmetic
==========

The slot computes in two's-complement integers throughout.  The parameter
unit forms the cosine, the sine and the new pivot of each rotation from a
reciprocal square root of ``|a|^2`` and one of ``|a|^2 + |b|^2``, each
taken from a seed table and refined by one Newton step.  The rotation lane
applies the parameters with exact products and one rounding.  The
reference model (``model/qrd_model.py``) implements the algorithm below in
integers, and the RTL equals it bit for bit.

Formats
-------

A value written Qm.n has ``n`` fraction bits.  The element and parameter
formats at the ports are:

==============  ======  ==========  ==========================================
Quantity        Bits    Format      Range
==============  ======  ==========  ==========================================
element part    16      signed      -1.0 to 1 - 2^-15 (Q1.15)
c               16      unsigned    0 to 1.0 (Q1.15, 0x8000 is 1.0)
Re(s), Im(s)    16      signed      -1.0 to 1 - 2^-15 (Q1.15), clamped
r part          16      signed      as the elements, saturated or wrapped
==============  ======  ==========  ==========================================

The internal quantities of the parameter unit are:

==================  ======  ========  ======================================
Quantity            Bits    Signed    Scale
==================  ======  ========  ======================================
A = ar^2 + ai^2     32      no        integer
S = A + br^2+bi^2   33      no        integer
A normalized        32      no        2^-32, in [1/4, 1)
S normalized        34      no        2^-34, in [1/4, 1)
a shifted           17      yes       2^-16
b shifted           18      yes       2^-17
seed y0             12      no        2^-11, in (1, 2)
y0^2                24      no        2^-22
Newton error e      14      yes       2^-21
u, v                20      no        2^-18, in (1, 2]
phase (a / abs a)   20      yes       2^-18
sqrt of mantissa    19      no        2^-18
b / rho             20      yes       2^-18
==================  ======  ========  ======================================

Input scaling
-------------

The input unit divides both parts of every element by ``2^shift``
(``shift`` 0 to 3, from the matrix's configuration) and rounds to
nearest with ties toward plus infinity: ``x' = (x + 2^(shift-1)) >>
shift`` for a shift above 0, where ``>>`` is an arithmetic shift.  The
result never overflows.  The magnitudes in R grow by up to ``sqrt(32)``
over the input, so a shift of 3 keeps every stored element in range.

The rotation
------------

Rotation ``(j, i)`` takes the pivot element ``a`` and the target element
``b`` and forms

.. code-block:: text

   rho = sqrt(|a|^2 + |b|^2)
   c   = |a| / rho
   s   = (a / |a|) conj(b) / rho
   r   = (a / |a|) rho

With ``u = 1 / |a|`` and ``v = 1 / rho`` these become ``c = |a| v``,
``s = (a u)(conj(b) v)`` and ``r = (a u)(rho)``, which is the order in
which the parameter unit evaluates them.  Below, ``rs(x, n)`` is
``(x + 2^(n-1)) >> n``, rounding to nearest with ties toward plus
infinity, and every product is exact before it is rounded.

Parameter unit algorithm
------------------------

Squares and sum
~~~~~~~~~~~~~~~

``A = ar^2 + ai^2``, ``B = br^2 + bi^2`` and ``S = A + B``, exactly.  ``A``
is at most ``2^31`` and ``S`` at most ``2^32``.

Normalization
~~~~~~~~~~~~~

Each magnitude is shifted left by an even amount so that its mantissa lies
in [1/4, 1):

* ``k = lzc32(A) div 2`` and ``An = A << 2k``, so ``An`` is in
  [2^30, 2^32).  ``k`` is 0 to 15.
* ``q = lzc34(S) div 2`` and ``Sn = S << 2q``, so ``Sn`` is in
  [2^32, 2^34).  ``q`` is 0 to 16.

``lzcN`` is the count of leading zeros in an N-bit field.  The same shifts
are applied to the elements: ``at = a << k`` (17 bits) and ``bt = b << q``
(18 bits).  Because ``|b| <= rho``, ``|bt|`` is below 2^17.  Then
``|a| = sqrt(An / 2^32) 2^(16-k)`` and ``rho = sqrt(Sn / 2^34)
2^(17-q)``.

For ``A = 0`` the normalizer gives ``An = 2^30`` and ``k = 15``, and for
``S = 0`` it gives ``Sn = 2^32`` and ``q = 16``.  These values only keep
the pipeline defined, because the outputs are then fixed as described in
Zero pivot and zero column.

Reciprocal square-root table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both reciprocal square roots use the same algorithm on a mantissa ``M`` of
width ``W`` (``An`` with ``W = 32``, ``Sn`` with ``W = 34``).  The table
has 512 entries of 12 bits, addressed by 9 bits: the octave bit
``M[W-1]`` and the eight bits that follow the leading one.

=========  ===========  =================================  ==============
M[W-1]     Mantissa     Index                              Entries
=========  ===========  =================================  ==============
1          [1/2, 1)     ``256 + M[W-2:W-9]``               256 to 511
0          [1/4, 1/2)   ``M[W-3:W-10]``                    0 to 255
=========  ===========  =================================  ==============

Entry ``256 o + j`` is ``round(2^11 / sqrt(m))`` at the midpoint ``m`` of
its interval, with ``m = (513 + 2j) / 2^(11-o)``.  The model computes it
in integers as ``(isqrt(2^(35-o) div (513 + 2j)) + 1) >> 1``.  Every entry
lies between 2049 and 4092, so bit 11 is always set.  Entries 0, 256 and
511 are 4092, 2893 and 2049.

Newton step
~~~~~~~~~~~

From the seed ``y0`` (scale 2^-11):

.. code-block:: text

   z = y0 * y0                                   (24 bits, 2^-22)
   m = M >> (W - 22)                             (22 bits, 2^-22)
   e = ((m * z) >> 23) - 2^21                    (14 bits signed, 2^-21)
   y = (y0 << 7) - rs(y0 * e, 15) + 1            (20 bits, 2^-18)

``e`` is ``m y0^2 - 1`` truncated, and stays within 4,800 in magnitude.  ``y`` is
``y0 (3 - m y0^2) / 2`` with 18 fraction bits.  The Newton error is never
positive, so the added LSB centres it.  The step gives
``u = y(An)`` and ``v = y(Sn)``, both at most 2^19 (2.0).

Phase, square roots and b / rho
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   ph     = rs(at * u, 16)                       (a / |a|, 2^-18)
   root_a = rs((An >> 14) * u, 18)               (sqrt(An / 2^32), 2^-18)
   root_s = rs((Sn >> 16) * v, 18)               (sqrt(Sn / 2^34), 2^-18)
   bv     = (rs(btr * v, 17), rs(-bti * v, 17))  (conj(b) / rho, 2^-18)

Each part of ``ph`` and ``bv`` is within ``2^18 + 2`` in magnitude.

c, s and r
~~~~~~~~~~

With ``d = k + 1 - q`` (0 to 16):

.. code-block:: text

   c  = min(2^15, rs(root_a * v, 21 + d))
   sr = clamp(rs(phr * bvr - phi * bvi, 21))
   si = clamp(rs(phr * bvi + phi * bvr, 21))
   rr = limit(rs(phr * root_s, 19 + q))
   ri = limit(rs(phi * root_s, 19 + q))

``clamp`` limits a value to -32768 to 32767.  ``s`` is clamped in every
matrix, whatever its saturation setting, because ``s`` reaches +1.0 when
``a`` is zero or far smaller than ``b`` and ``b`` is real and positive,
and +1.0 wrapped would read as -1.0.  ``limit`` is ``clamp`` when the
matrix's saturation is enabled, and otherwise keeps the low 16 bits.
``c`` is limited to 0x8000 (1.0).  The variable shifts are done as an
arithmetic right shift by ``n - 1``, an increment and a shift by one,
which equals ``rs(x, n)``.

Zero pivot and zero column
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====================================================
Case                   Result
=====================  =====================================================
a = 0, b not 0         ``a / |a|`` is taken as 1: ``ph = (2^18, 0)``
                       exactly and ``c = 0``, so ``s = conj(b) / rho`` and
                       ``r = (rho, 0)``
a = 0 and b = 0        identity: ``c = 0x8000``, ``s = 0``, ``r = 0``
a not 0, b = 0         ``s = 0``; ``c = 0x8000`` and ``r = a``, except for
                       some ``a`` where ``c`` is 0x7FFF and ``r`` is within
                       1 LSB of ``a`` (``a = (-32768, -5000)`` gives
                       ``c = 0x7FFF``, ``r = (-32767, -5000)``)
=====================  =====================================================

The third row takes no special path: the algorithm's rounding of ``c`` and
``r`` gives it, so for some pivots ``c`` and ``r`` miss 0x8000 and ``a``
by 1 LSB.  For the first row, ``a = 0`` and
``b = (4096, 0)`` give ``c = 0``, ``s = (32767, 0)`` and ``r = (4096, 0)``.

Lane update
-----------

For each element pair ``(p, t)`` of the pivot and target rows, the lane
forms the four exact sums

.. code-block:: text

   p'r = c pr + sr tr - si ti        p'i = c pi + sr ti + si tr
   t'r = c tr - sr pr - si pi        t'i = c ti - sr pi + si pr

and each result part is ``limit(rs(sum, 15))``, saturated or wrapped by
the matrix's setting.  The complex products use three real multipliers
each, so the lane has ten:

.. code-block:: text

   k1 = tr (sr + si)    k2 = sr (ti - tr)    k3 = si (tr + ti)
   k4 = pr (sr - si)    k5 = sr (pi - pr)    k6 = si (pr + pi)
   p'r = c pr + k1 - k3      p'i = c pi + k1 + k2
   t'r = c tr - k4 - k6      t'i = c ti - k4 - k5

The identities are exact in integers, so the result equals the four sums
above.

Pipeline schedule
-----------------

The parameter unit accepts a rotation at most every second cycle and
gives its result exactly ``PU_LATENCY`` (15) cycles later.  Each multiplier
takes two stages.  The first forms the radix-4 Booth partial products and
reduces them in a carry-save tree to a sum and a carry word, which are
registered.  The second adds the two words in one carry-propagate adder,
together with the rounding constant or the other products of the step.  The pipeline for ``S`` runs one cycle
behind the one for ``A``, so every multiplier serves one step in each of
the two cycles of the input interval.

=====  ======================================  ===============================
Cycle  Pipeline for A, and c, s, r             Pipeline for S
=====  ======================================  ===============================
0      squares of a, first stage
1      A                                       squares of b, first stage
2      normalize A, shift a                    S
3      table for A                             normalize S, shift b
4      y0^2                                    table for S
5      m z, first stage                        y0^2
6      e                                       m z, first stage
7      y0 e, first stage                       e
8      u                                       y0 e, first stage
9      ph, root_a, first stage                 v
10     ph, root_a                              root_s, bv, first stage
11     c product, first stage                  root_s, bv
12     c product; s and r, first stage
13     round c; sums of s and r
14     round and clamp s, round and limit r
15     outputs registered
=====  ======================================  ===============================

Cycle 0 is the cycle in which ``in_valid`` is high.  Shared multipliers
(two for the squares, one each for ``y0^2``, ``m z`` and ``y0 e``, three in
cycles 9 and 10, and one in cycles 11 and 12) take their operands from
the step whose rotation is in the earlier cycle, which two rotations can
never be at once.

The lane takes one element pair every cycle and gives its result exactly
``LANE_LATENCY`` (5) cycles later: pre-additions in cycle 0, the two
multiplier stages in cycles 1 and 2, the three-term sums and rounding in
cycle 3, saturation or wrap in cycle 4.

Accuracy
--------

An error is taken in LSB of the output, for each real or imaginary part
alone, against the exact value; for ``s`` and ``r`` the exact value is
first clamped to the 16-bit range.  No bound on these errors has been
derived for every input.  The table gives the largest errors that one
search found, ``python3 -m model.search_accuracy pairs --count 150000000
--jobs 3 --keep 400 --rounds 500``: 150 million pairs of the model tests'
generator, then a climb from the 400 worst pairs of each output to
neighbouring inputs.  Other legal inputs exceed them, as the table's
other columns show (``python3 -m model.accuracy_examples``).

======  ==================  ============  ===============  ==============
Output  Largest that the    A larger      at ``a``         and ``b``
        search found        error
======  ==================  ============  ===============  ==============
c       1.048 LSB           1.078 LSB     (-16698, -350)   (-5, -223)
s       0.958 LSB           0.978 LSB     (42, -237)       (19, 16250)
r       1.066 LSB           1.102 LSB     (-32110, 9201)   (-79, 29)
======  ==================  ============  ===============  ==============

The lane's only error is its rounding of the exact sums (Lane update):
at most 0.5 LSB for every input, against the exact value clamped to the
16-bit range with saturation on, and wherever that value is in range
without it.

The model's tests hold ``c``, ``s`` and ``r`` to 1.05, 0.96 and 1.07 LSB
on 20,000 random pairs, whose parts are drawn at random magnitudes from
2^0 to 2^15, on 676 corner pairs built from the values 0, 1, -1, 2, -2,
3, 181, 4096, -4096, 23170, 32767, -32767 and -32768, and on seven pairs
near those limits.  These are limits of those tests on those inputs, not
bounds of the unit.

Over a whole matrix with a shift of 3, applying the rotations that the
model sends, in floating point, to the scaled input gives ``Q^H A``.  Its
distance from the model's R is taken element by element as the magnitude
of the complex difference, in LSB.  Over one sample of 120,000 random
matrices of uniform 16-bit parts with saturation on (``python3 -m
model.search_accuracy matrices --count 120000 --jobs 3``), it was at
most 5.63 LSB from R, and at most 4.87 LSB below the diagonal.  These are
the largest of that sample, and other matrices of that kind exceed them:
``python3 -m model.accuracy_examples`` gives one at 6.20 LSB from R and
one at 5.65 LSB below the diagonal.  The model's tests hold both to 6
LSB on their 20 matrices; that too is a limit of those tests, which the
first of those matrices exceeds.
