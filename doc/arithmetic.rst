Arithmetic
----------

The reference model and the RTL follow the steps below in this order, so that
every offset matches to the least significant bit.

FP32 rules
~~~~~~~~~~

- Every operation (add, subtract, multiply, divide, integer conversion) takes
  its exact result, rounds it to 24 significant bits to nearest, ties to even,
  with an unbounded exponent, and then applies the range rules.
- A rounded magnitude below 2^-126 becomes +0. A rounded magnitude of 2^128 or
  more becomes infinity with the result's sign. Subnormal inputs are read as
  zero. No NaN can arise from the inputs below, and none is handled.
- ``a - b`` is ``a + (-b)``. Every zero result is +0.
- Infinity can only arise from degenerate sums with an extreme PIVOT_SHIFT. It
  follows fixed rules so that no NaN is formed: zero times any value, infinity
  included, is +0; a sum with an infinite operand is that operand, and the
  first one where both are infinite; the reciprocal of infinity is +0; an
  infinite offset saturates.

Inputs for one zone
~~~~~~~~~~~~~~~~~~~

- ``S[0..20]`` and ``T[0..17]`` are the zone's integer sums (``T[3a + c]`` is
  the sum of ``g[a] * res[c]``), converted to FP32 in the order of their
  addresses.
- ``Mx[c][i]`` for channels c = 0 to 2 and inks i = 0 to 2 (C, M, Y) are the
  ink matrix entries, exact in FP32.
- The coupling weight of inks i and j is the integer
  ``W[i][j] = sum over c of Mx[c][i] * Mx[c][j]``, exact in FP32.
- Unknown ``a`` (0 to 5) belongs to ink ``i = a >> 1``.

Normal equations
~~~~~~~~~~~~~~~~

For ``a <= b``, with ``S[p]`` the sum of ``g[a] * g[b]``::

    A[a][b] = W[a>>1][b>>1] * S[p]          (one multiply)
    A[b][a] = A[a][b]

For each a, with ``i = a >> 1``::

    r[a] = ((Mx[0][i] * T[3a]) + (Mx[1][i] * T[3a+1])) + (Mx[2][i] * T[3a+2])

LDL^T factor with pivot check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For column j from 0 to 5, and for each row i from j to 5 in ascending order::

    v = A[i][j]
    for k from 0 to j-1:  v = v - (L[i][k] * U[j][k])
    if i == j:  D[j] = v
    else:       U[i][j] = v

Then the pivot of column j is checked. It fails if ``D[j]`` is not greater than
+0, or if ``E(D[j]) + PIVOT_SHIFT < E(A[j][j])``, where ``E`` is the 8-bit
biased exponent field. If it fails, unknown j is removed: ``R[j] = +0`` and
``L[i][j] = U[i][j] = +0`` for every i > j. Otherwise::

    R[j] = 1 / D[j]
    for i from j+1 to 5:  L[i][j] = U[i][j] * R[j]

A removed unknown is exactly as if its row and column were deleted from the
system, because every later term that it enters is a product with +0.

Solve
~~~~~

::

    for i from 0 to 5:
        z[i] = r[i]
        for k from 0 to i-1:  z[i] = z[i] - (L[i][k] * z[k])
    for i from 0 to 5:  y[i] = z[i] * R[i]
    for i from 5 down to 0:
        x[i] = y[i]
        for k from i+1 to 5:  x[i] = x[i] - (L[k][i] * x[k])

Output
~~~~~~

``x[i] * 2^15`` (an exponent increment of 15) is rounded to an integer, to
nearest with ties to even, and saturated to [-32768, 32767]. That is the offset
in 1/256 pixel: the gradients span two pixels and the ink matrix is in 1/64
code, so one unit of ``x`` is 128 pixels. A removed unknown gives 0 with its
valid bit at 0.
