synth-3: LAGS 24 with the banks' registers kept apart
=====================================================

ORFS synthesis of commit faa50d6 (``ABC_AREA`` = 1, ``REMOVE_ABC_BUFFERS`` = 1), counted from the synthesized netlist with the typical Liberty areas.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``LAGS``
     - Cells with ABC's buffers
     - ABC's buffers
     - Cells without them (macros aside)
     - Cell area without them
   * - f004a4b (synth-2)
     - 28
     - 134,901
     - 69,555
     - 65,338
     - 979,571 um2
   * - faa50d6
     - 24
     - 128,583
     - 66,201
     - 62,382
     - 925,197 um2

Two changes made this run. ``LAGS`` moved to 24, the value whose count comes nearest the 31,000-cell estimate (61,507 cells at 24 lags in synth-2, against 65,338 at 28). The pipeline registers of each bank now carry ``(* keep *)``. signoff-1's worst setup paths ran from ``u_bank[3].u_bank.twiddle_3`` to bank 1's FFT, because synthesis had merged the equal control registers of the four banks into one. In the f004a4b netlist the plane chain ``plane_0`` to ``plane_4`` existed only in bank 1, the ``first``, ``overwrite`` and ``twiddle`` chains only in bank 3, and ``lane`` only in banks 0 and 3.

The new check ``scripts/check_bank_registers.py`` follows every bank register's fan-out through combinational cells to the next registers and macros and fails when it reaches another bank:

::

   f004a4b, LAGS 28:  FAIL 1952 registers in 4 banks checked, 13 violations (6194 registers outside the banks not judged, 8 s)
   faa50d6, LAGS 24:  PASS 2052 registers in 4 banks checked, 0 violations (5632 registers outside the banks not judged, 6 s)

The 13 violations of the old netlist are the registers at the ends of the merged chains (for example ``u_bank[1].plane_2`` reached 130 registers in each of the other three banks). The registers further up a merged chain drive only the next register of the same bank, so the check names the end of each chain and not all 49 merged registers. Every bank of the new netlist holds the same 70 register names.

The outline was drawn again from this area: (925,197 + 1,205,201) / 0.52 = 4.097 mm2 at 1.5 to 1 gives a core of 2,479.20 x 1,651.86 um (5,165 sites by 437 rows) and a die of 2,499.36 x 1,674.54 um. The first outline, from synth-2 at 28 lags, was 2,510.40 x 1,674.54 um (die 2,530.56 x 1,697.22 um).
