Slice sign-off
==============

Run R1 is the whole sign-off run of the routed slice at commit d9b6e0a
(``signoff run signoff/cwe_slice.toml -j 8 --record``, 15 min 55 s). It ends
in SIGNOFF PASS with 27 checks passed. The slice was built by ``make slice``
(clock tree, routing, GDS and views, 3 min 0 s on four threads).

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS cwe_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack at SS
     - +35.8 ps
     - +2,847.5 ps
   * - hold slack at FF
     - +7.7 ps
     - +7.7 ps
   * - hold slack at SS
     - +25.8 ps
     - +25.8 ps
   * - clock latency, skew at SS
     - 230 ps, 15 ps
     -
   * - clock-pin slew at TT
     - 33.8 ps (limit 60)
     -

Power over the whole workload run was 11.3 mW a slice, with 4.2 mW in the
six SRAMs, and the drop 0.370%. The SRAM power rests on the power view with
the requirements' figures, so power and drop are estimates.

The run before it at the same layout failed gatesim in the shift and
scan_seq runs: the active-set assertion in ``cwe_top`` compared the first
edge after shift with a shift edge's sample, which the slice netlist's real
chains had loaded. Commit d9b6e0a makes the assertion rest at that edge.

Run R2 (commit 45820cc, ``--only lock,power,ir``) counts power only over the
workload's busy window, 257 to 3,142 ns, as the functional peak asks: 12.2
mW a slice and a drop of 0.377%, against the slice's 0.5%.

Run R3 (commit f3709cc, ``signoff run signoff/cwe_slice.toml -j 6 --record``,
19 min 38 s) repeats the whole run on the same layout and RTL with that
window and gives SIGNOFF PASS again, with 27 checks passed and the same
timing figures. ``runs/signoff.csv`` now holds its figures, among them
12.2465 mW of power.

The SRAM clocks were first built to arrive after the registers, as the plan
then said. With them 40 ps later, 401 of the 438 SRAM inputs had under 10 ps
of hold before repair; at 40 ps earlier none had. The tree now gives the
SRAM clock gates their own buffer per column from the root, about 50 ps
early at FF, and no SRAM input needed a hold buffer.
