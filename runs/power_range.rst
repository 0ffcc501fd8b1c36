Power range
===========

Release 1.3 draws 206.19 mW at the typical corner (1.20 V, 25 C) in sign-off's power check, on the testbench's workload, where a pilot arrives on one sample in four and the pointing index holds. The clock gates of the LMS error path open only for a valid sample that carries a pilot, so the chip's supply budget also needs the power with a pilot on every sample. ``make power-range`` measured the final layout of release 1.3 in three cases on commit 4392247, in a copy of the release build whose stage digests were all up to date.

Cases
-----

Every case is the workload's traffic. The vector generator writes the two power cases into folders of their own as ``workload.*.hex``, because the locked testbench prints its workload window only for ``+test=workload``, and it reads them with ``+cases=FOLDER``. They draw the generator's random numbers in the workload's order, so their converter data equal the workload's bit for bit (4,000 valid samples in a row, 0.50 toggles per input bit and cycle). Only the pilot flags, the pilot symbols and the control word differ.

.. list-table::
   :header-rows: 1

   * - Case folder
     - Pilot
     - Freeze
     - Step
     - Updates in the model
   * - tests/cases (the workload)
     - one sample in four
     - clear
     - 2^-8
     - 1,000, coefficients changed on 700
   * - tests/cases/power_pilot_every
     - every sample
     - clear
     - 2^-8
     - 4,000, accumulators changed on 3,996 and coefficients on 2,370
   * - tests/cases/power_pilot_every_frozen
     - every sample
     - set
     - 2^-8
     - none

Note that freeze acts only on the accumulators, as the plan's section "Power" states, so in the frozen case the error path's gates still open on every sample. In both power cases the clock of a gradient register's gate pulsed 4,000 times in the window, against 1,000 times in the workload (the activity files).

Method
------

``make power-range`` runs ``make power-trial`` on the final layout once for each case folder, each into its own folder under ``build/xpic/power_range``, and ``scripts/power_range.py`` tabulates the windows and the group totals. Each trial runs the case on the final netlist in four states with the kit's cell models, once whole for the bench's window and once with the activity of every net recorded over that window. A layout session then reports power at the typical corner (run record "Power trial"). The trial reads the Liberty copies of ``scripts/power_defaults.py``, which weigh the kit's default internal power as sign-off does, so the 21 mW shortfall of release 1.1's first trial does not arise. Every run printed BENCH PASS and annotated 378,360 of 378,360 pins, and no net of an activity file was missing from the database.

The window is the bench's, from the first to the last stream cycle. It ran from 33,309 to 58,522 ns in all three cases, which is 25,213 ns or 4,034 cycles, of which 4,000 carry a valid sample. Sign-off uses the same window. Each trial took 84 to 124 s on a machine shared with other jobs (its window run 70 to 96 s), and the three of the run of record took 4 min 40 s together, so no window was shortened.

Comparison with sign-off
------------------------

On the workload the trial gave 206.85 mW, which is 0.66 mW (0.32%) above sign-off's 206.19 mW. The difference lies in the parasitics. The trial reads the flow's nominal extraction (``8_eco.spef``), while sign-off reads its own extraction of the typical corner. With the typical SPEF of release 1.3's release run given as ``POWER_RANGE_SPEF`` (that run read a final DEF of the same digest as this copy's), the trial gave 206.11 mW, 0.08 mW (0.04%) below sign-off, and its switching power came within 0.005 mW of sign-off's.

.. list-table:: Workload, final layout, mW
   :header-rows: 1

   * - Group
     - Sign-off
     - Trial, flow's extraction
     - Trial, sign-off's extraction
   * - Sequential
     - 50.517
     - 50.486
     - 50.452
   * - Combinational
     - 63.069
     - 63.572
     - 63.063
   * - Clock
     - 13.183
     - 13.378
     - 13.182
   * - Macro
     - 79.425
     - 79.416
     - 79.416
   * - Internal
     - 150.357
     - 150.286
     - 150.282
   * - Switching
     - 55.815
     - 56.545
     - 55.810
   * - Total
     - 206.193
     - 206.852
     - 206.113

The 0.07 mW of internal power that remains is the gates' conditioned tables, which the two reports weight differently (run record "Power trial"). Sign-off's extraction reconciles the trial with sign-off's figure, so quote the figures read with it. That file exists only after a sign-off run, so ``make power-range`` reads the flow's extraction unless it is given.

Results
-------

.. code-block:: text

   power_range: case folder                           from ns    to ns  cycles sequential  combinat.    clock    macro  total mW   change
   power_range: tests/cases                             33309    58522    4034     50.486     63.572   13.378   79.416    206.85    +0.00
   power_range: tests/cases/power_pilot_every           33309    58522    4034     63.589     75.106   16.675   79.416    234.79   +27.93
   power_range: tests/cases/power_pilot_every_frozen    33309    58522    4034     62.056     69.957   16.675   79.416    228.10   +21.25

.. list-table:: Final layout of release 1.3, typical corner, 25,213 ns window
   :header-rows: 1

   * - Case
     - Sign-off's extraction (mW)
     - Flow's extraction (mW)
     - Change from the workload (mW)
   * - Workload, pilot on one sample in four
     - 206.11 (sign-off 206.19)
     - 206.85
     - 0
   * - Pilot on every sample, adapting
     - 233.86
     - 234.79
     - +27.75
   * - Pilot on every sample, frozen
     - 227.25
     - 228.10
     - +21.14

A pilot on every sample costs 27.75 mW, close to the 28.65 mW that the error path's gates saved at the clock tree stage (run record "Power recovery"). With every sample a pilot, those gates save almost nothing. The instance tables of the three trials were split once by hand with the cone rule of ``scripts/power_groups.py``, on the flow's extraction:

.. list-table:: Groups that changed, mW
   :header-rows: 1

   * - Group
     - Workload
     - Pilot on every sample
     - Frozen
   * - LMS update registers
     - 5.66
     - 17.03
     - 16.55
   * - LMS update logic and its repair buffers
     - 4.22
     - 15.36
     - 16.25
   * - Clock tree and gates
     - 13.38
     - 16.68
     - 16.68
   * - Canceller registers
     - 8.16
     - 9.88
     - 8.86
   * - Canceller logic and its repair and hold buffers
     - 9.77
     - 10.13
     - 4.10
   * - Channels, tree, SRAMs, output, register block, spares
     - 165.66
     - 165.72
     - 165.68

Freeze saved 6.61 mW (6.69 mW on the flow's extraction), and 6.03 mW of it is the canceller's logic and its buffers. Because freeze is set from reset, the coefficients stay at the identity matrix (C12 and C21 zero), whose products hardly switch. The locked testbench resets the block before a case and writes registers only before and after its stream, so it cannot freeze the loop on adapted coefficients. A loop frozen after adapting would keep the canceller's logic switching as in the adapting case, so do not budget on the frozen figure.

Release 1.4 and the fill
------------------------

Release 1.4 upsized five cells of release 1.3's layout (run record "Timing with the fill in every mode"). ``make power-range`` ran again on its final layout, the build of the record run whose DEF the release run rebuilt, with the case of the largest step added to its cases (commit 24edaf3). It read three sets of parasitics: sign-off's typical extraction from the record run, the flow's own extraction, and the flow's extraction with the fill drawn as grounded wires (``final_filled.spef``, which the finish stage writes).

.. list-table:: Final layout of release 1.4, typical corner, mW
   :header-rows: 1

   * - Case
     - Sign-off's extraction
     - Flow's extraction
     - Flow's extraction with the fill
   * - Workload, pilot on one sample in four
     - 206.11 (sign-off 206.19)
     - 206.85
     - 209.28
   * - Pilot on every sample, adapting at 2^-8
     - 233.86
     - 234.79
     - 238.03
   * - Pilot on every sample, adapting at 2^-4
     - 241.23
     - 242.20
     - 245.65
   * - Pilot on every sample, frozen
     - 227.25
     - 228.11
     - 231.19

The figures without the fill equal those of release 1.3 to within 0.01 mW. The fill adds 2.4 to 3.5 mW, of which 0.7 to 0.9 mW is in the clock network. Grounded fill is the larger load, so these are upper figures. The power goal is judged by sign-off, whose extraction has no fill, and sign-off itself read 208.36 mW on the workload of release 1.3's layout in a trial with the fill in the DEF (run record "Timing with the fill in every mode").

Step size
---------

The first two power cases keep the workload's step of 2^-8. The same generator wrote two more cases into the build folder (``workload(folder, True, 0, step)`` with steps 2^-5 and 2^-4), and ``make power-range`` ran them with ``POWER_RANGE_CASES``, once with each extraction, on release 1.3's layout. The case at 2^-4 is now committed as tests/cases/power_pilot_every_step4 and is among the defaults of ``make power-range``. The residual is the model's, over the last 1,000 outputs against the pilot reference.

.. list-table::
   :header-rows: 1

   * - Step
     - Residual in the model
     - Sign-off's extraction (mW)
     - Flow's extraction (mW)
     - Change from 2^-8 (mW)
   * - 2^-8
     - -31.4 dB
     - 233.86
     - 234.79
     - 0
   * - 2^-5
     - -30.6 dB
     - 235.04
     - 235.96
     - +1.18
   * - 2^-4
     - +5.2 dB, the loop does not settle
     - 241.23
     - 242.20
     - +7.36

At 2^-4, the largest step that the register allows, the coefficients changed on every update. Split as above on the flow's extraction, the canceller's logic and its repair buffers took 4.05 mW of the 7.41 mW, and the update's 2.13 mW. The highest figure measured is therefore 241.23 mW with sign-off's extraction.

Failure on a bad input
----------------------

Given a folder without case files after a good one, the bench failed and the target stopped:

.. code-block:: text

   make power-range POWER_RANGE_DIR=build/xpic/power_range_bad "POWER_RANGE_CASES=tests/cases/power_pilot_every_frozen build/xpic/empty_cases"
   xpic_tb: ERROR [285777] case workload: vector files missing in tests/cases
   BENCH FAIL
   power-trial: FAIL, the run failed on the netlist (log in build/xpic/power_range_bad/build_xpic_empty_cases)
   power-range: FAIL, the trial of build/xpic/empty_cases failed

The bench's message names tests/cases whatever folder ``+cases`` gives. Given a copy of the frozen run with ``clock_total_mw nan`` in its figures, the table script failed with ``figures.txt gives 'nan' for clock``, and given its log without the window's end, with ``whole.log gives no workload window``.

What was not measured
---------------------

- Glitch power. The simulation has no delays, and sign-off's has none either. With a pilot on every sample the multiplier trees of the LMS update switch on every cycle, so their glitching grows with them.
- The fill's capacitance on release 1.3's layout. On release 1.4's it was read as grounded wires, above.
- Corners other than the typical one.
- Frozen operation on adapted coefficients, as above.
- Traffic on the register port. The port was idle in every window, so neither pointing changes, which end the weight registers' hold, nor SRAM loads were measured.
- Other converter signals. Every case uses the workload's array signal at 0.4 of full scale with noise, and the channels' logic and registers draw 64.8 mW of it.
- Gaps in the samples. Every case has a valid sample on each cycle of its stream.
