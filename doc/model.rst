Reference model
===============

The reference model gives the result of Rubicon-ROT bit for bit. It is plain Python 3.11 with integers only, and it follows the steps of the section Arithmetic of :doc:`specification` one function at a time, for ``POINTS`` of 32 or 64. The test vectors of the benches are generated from it, and the unit benches of the engine can compare against any intermediate step.

Functions
---------

Spectra are lists of ``(re, im)`` pairs in array order ``p``, and lines are lists of samples in natural order. Register values are passed as written (16-bit) and read as signed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Function
     - Step of the specification
   * - ``rne(v, k)``, ``sat16(v)``
     - Rounding and saturation
   * - ``TABLE``, ``sine(f)``, ``cosine(f)``
     - Sine table, with ``T[256] = 16384`` set explicitly
   * - ``cmul((a, b), f)``
     - Complex multiply by the unit phase ``f``
   * - ``forward(line)``
     - Forward transform, radix-2\ :sup:`2` DIF with halving, result in array order
   * - ``line_shift(coef, trans, line, N)``
     - Shift ``s`` of a line, modulo ``256 N``
   * - ``phases(coef, trans, line, N)``
     - Phase ``f`` of every bin, in array order
   * - ``rotate(spectrum, phases)``
     - Multiplication by the phases, then the Nyquist imaginary part cleared
   * - ``inverse(spectrum)``
     - Inverse transform, DIT with ``sat16`` on every butterfly output, natural order
   * - ``engine_line(samples, coef, trans, line, N)``
     - One line through the engine, real part of the result
   * - ``rotate_tile(pixels, params, N)``
     - Three passes and the trim of one tile

``rotate_tile`` takes ``pixels[row][column]`` and the seven register values ``COEF1``, ``COEF2``, ``COEF3``, ``TRANS1``, ``TRANS2``, ``TRANS3`` and ``MARGIN``. Pixel ``p`` enters pass 1 as ``4 p``. Pass 1 takes row ``l`` as line ``l`` with samples along the columns, pass 2 takes column ``l`` with samples along the rows, and pass 3 takes rows again, each with its own coefficient and translation. The output is ``min(max(rne(x, 2), 0), 4095)`` over rows and columns ``margin`` to ``margin + 7 N / 8 - 1``, and a margin above ``N / 8`` is taken as ``N / 8``, as in the register. The optional argument ``scale`` (8 for the rejected input scaling) is used only by the accuracy study.

``inverse``, ``engine_line`` and ``rotate_tile`` accept a ``SaturationCount`` object that counts the ``sat16`` events of the inverse transform. The result does not depend on it.

The model is checked by ``python3 tests/test_model.py``, which ends with a line of the form ``19 passed, 0 failed``. It compares the forward transform with a floating-point FFT scaled by ``1 / N`` (within 2.5 LSB per component), the inverse with a floating-point inverse FFT, and a forward and inverse transform with the identity (within 24 LSB, RMS within 5.5 LSB). It also checks the sine table, the phase of every bin against ``-(1024 / N) kk s / 256`` within half a unit, a shift by whole pixels against a cyclic shift, the DC and Nyquist bins, flat tiles under rotation, the trim, and that the committed vectors equal a fresh run of the generator.

Test vectors
------------

``python3 tests/cases/gen_cases.py`` writes the vectors for ``POINTS`` = 64 into ``tests/cases/p64`` and for ``POINTS`` = 32 into ``tests/cases/p32``, with fixed seeds, in about 15 seconds. ``--out DIR`` writes them elsewhere. Every file has one value per line in lower-case hexadecimal, signed values in two's complement, and no address markers. The first line of every file is a ``//`` comment naming the generator, which ``$readmemh`` skips in Verilator and Icarus Verilog.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - File
     - Digits
     - Contents
   * - ``cases.svh``
     -
     - ``CASE_POINTS``, ``CASE_TILES`` (6), ``CASE_SETS`` (4) and ``CASE_LINES`` (64) as ``localparam int``
   * - ``tiles.hex``
     - 3
     - ``N * N`` pixels per tile in beat order, beat ``i`` being row ``i mod N`` and column ``i / N``
   * - ``sets.hex``
     - 4
     - 7 register values per set: ``COEF1``, ``COEF2``, ``COEF3``, ``TRANS1``, ``TRANS2``, ``TRANS3``, ``MARGIN``
   * - ``expect.hex``
     - 3
     - output pixel of row ``y`` and column ``x`` of tile ``t`` under set ``s`` at index ``((s * CASE_TILES + t) * OUT + y) * OUT + x``, with ``OUT = 7 N / 8``
   * - ``lines_in.hex``
     - 4
     - ``N`` input samples per line case
   * - ``lines_cmd.hex``
     - 4
     - coefficient, translation and line index per line case
   * - ``lines_fwd.hex``
     - 4
     - forward result in array order, real then imaginary part for each ``p`` (``2 N`` values)
   * - ``lines_phase.hex``
     - 3
     - phase ``f`` of each bin in array order (``N`` values)
   * - ``lines_rot.hex``
     - 4
     - phase ramp result in array order, real then imaginary part (``2 N`` values)
   * - ``lines_out.hex``
     - 4
     - result samples in natural order (``N`` values)

The tiles are the same kinds at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Tile
     - Contents
   * - 0
     - uniform random pixels
   * - 1
     - flat at 3000
   * - 2
     - bright field at 4095 with dark one-pixel lines on row ``N / 4``, column ``5 N / 8`` and the diagonal
   * - 3
     - full-scale steps at column ``N / 2`` and row ``3 N / 8``, in four quadrants
   * - 4
     - gradient from 0 at the top left to 4095 at the bottom right
   * - 5
     - 0 or 4095 by the sign of the product of the pass 1 and pass 2 kernels of set 2, which drives the inverse transform into saturation under sets 1 and 2

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Set
     - Purpose
     - Values at 64 (hex)
   * - 0
     - reset values
     - 0, 0, 0, 0, 0, 0, 4
   * - 1
     - 10 degrees, translations 3.25, -1.5 and 0.75 pixels, margin 0
     - fa67, 0b1d, fa67, 0340, fe80, 00c0, 0
   * - 2
     - -30 degrees, translations 0.5, -0.5 and 0.5 pixels, margin ``N / 8 - 1``, which crosses a word boundary
     - 1126, e000, 1126, 0080, ff80, 0080, 8
   * - 3
     - extreme coefficients and translations, margin ``N / 8``
     - 7fff, 8000, 7fff, 8000, 7fff, 8000, 8

Rotation sets use ``COEF1 = COEF3 = -tan(a/2)`` and ``COEF2 = sin(a)``, rounded to 14 fraction bits. At 32 the sets differ only in the margins (2 for set 0, 3 for set 2 and 4 for set 3).

The 64 line cases are the same at both sizes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cases
     - Contents
   * - 0 to 3
     - impulses, including -32,768 and an impulse on the last sample
   * - 4 to 7
     - constants 0, 16,380, 32,767 and -32,768
   * - 8 to 11
     - a step of 0 to 16,380 shifted by half a pixel, a full-scale step, a ramp and an alternating line
   * - 12 to 15
     - lines that follow the sign of the half-pixel kernel and saturate the inverse transform (case 15, with samples of 0 and 16,380, only at 64)
   * - 16 to 19
     - coefficients 0x7fff and 0x8000 with translations 0x7fff and 0x8000 on lines 0 and ``N - 1``
   * - 20 to 41
     - random 16-bit samples with random coefficient, translation and line
   * - 42 to 63
     - random ``4 p`` samples with coefficients within one and translations within four pixels

The generator fails if tile 5 does not saturate the inverse transform under set 2 or if fewer than three line cases do. In the committed vectors tile 5 saturates 37 and 46 times under sets 1 and 2 at 64 (6 and 7 times at 32), and 23 line cases saturate at each size.

Accuracy
--------

``python3 model/accuracy.py`` compares the model at ``N`` = 64 with a floating-point rotation made of the same three FFT shears, computed from the same register values with no rounding and the same Nyquist rule, and clamped to 0 to 4095. It runs 12 rotations (0, 5, 10, 30, 45 and -15 degrees, each without translation and with translations of 0.5, -0.5 and 0.5 pixels) on three classes of four tiles each. It takes about 35 seconds with four processes.

- ``lines``: bright fields at 4095 with dark one-pixel lines
- ``steps``: full-scale vertical, horizontal and quadrant steps, and a bright square
- ``random``: uniform random pixels

Errors are in output levels over the trimmed tile (margin 4). The arithmetic error compares the model with the same floating-point shears driven by the model's own phases, which removes the error of the 10-bit phases.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Class
     - Input
     - Largest error
     - RMS error
     - Largest arithmetic error
   * - lines
     - ``4 p``
     - 29.67
     - 2.50
     - 10.23
   * - steps
     - ``4 p``
     - 32.77
     - 3.43
     - 10.00
   * - random
     - ``4 p``
     - 30.96
     - 5.24
     - 14.98
   * - lines
     - ``8 p``
     - 1310.03
     - 132.99
     - 1308.96
   * - steps
     - ``8 p``
     - 833.29
     - 40.09
     - 845.19
   * - random
     - ``8 p``
     - 1214.00
     - 75.42
     - 1214.00

With pixels entered as ``4 p`` the largest error must stay at or below 36 levels and the RMS error of each class at or below 5.8 levels. Both bounds are about 10 % above the measured figures. The rounding of the phase to 10 bits dominates, because it moves the lowest bin by up to ``N / 2048`` pixel. Without it the largest error falls from 32.77 to 14.98 levels.

With ``8 p`` the ringing of bright edges exceeds 16 bits. Partial sums in every stage of the inverse transform then saturate as well, not only the final samples, so the error spreads along the whole line. A bright row with one dark line shifted by half a pixel already saturates 50 butterfly outputs in pass 1. On the bright fields it reaches 648 levels at pixels 16 or more columns from the nearest dark pixel, where ``4 p`` stays within 20.44 levels.

A flat tile comes back exactly unchanged under any shift, because only the DC bin is non-zero and its phase is 0, and ``COS(0)`` is the folded table entry ``T[256]``. The study checks every level from 0 to 4095 on lines with three different commands, and five flat tiles, and found none changed.

The script prints each figure on a line such as ``accuracy 4p max_error_levels 32.77``, ends with ``accuracy PASS`` or ``accuracy FAIL``, and exits with a non-zero status if a ``4 p`` bound is broken, if ``8 p`` stays within it, or if a flat case changes.
