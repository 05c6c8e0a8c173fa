====================================================================
r26 : the threshold boundary lines alone, on three comparators
====================================================================

The patched ``limits`` run fails on the 1.0 comparator first at its older
t = 0 lines, so the release runs did not show the boundary lines themselves
failing on 1.0. ``make eco-boundary`` (eco/boundary_check.py), written after
the release run r25, runs those lines alone. It ran in the working folder
on commit 7b57261 plus the uncommitted check, then landed unchanged.

The run
=======

The patched case generator's ``boundary_lines`` wrote a ``limits`` run of
12,019 cycles: kernel set 4 loaded first, then per beam a disabled line and
nine boundary lines (three thresholds, three values of b_line each). Its
assertion printed ``limits boundary cases 64 of 64 reached``. The model
expected 19 records per beam, the same records that the full patched run
expects for these lines.

Two harness faults were found on the way, each by running the full patched
``limits`` run on the check's own bench, which failed with 420 errors
before they were mended and passed after:

- The kit's fakeram_256x64 model writes ``(wd_in) | (mem[addr_in])``, so a
  kernel set written twice keeps the ones of both. The check writes a
  run-time copy with a plain write, as the sign-off command's bench model
  does, and stops if the kit's line changes.
- The clock gate model of the four-state check, written with an event
  list, is meant for Icarus; the check uses eco/boundary_icg.sv with
  ``always_latch``.

Result
======

::

    limits       boundary cases 64 of 64 reached (beam, lane, sign, offset, threshold)
    PASS  1.1           BENCH PASS, as wanted
    PASS  1.0           BENCH FAIL, as wanted
            ERROR beam 0: line 101 lost 1 runs that no overflow record counts
            ERROR beam 0: line 104 lost 4 runs that no overflow record counts
            ERROR beam 0: line 107 lost 4 runs that no overflow record counts
            ... 8 ERROR lines in all
    PASS  integer_bits  BENCH FAIL, as wanted
            ERROR cycle 9231: beam 0 record 0d46400134f80000 is not expected after expected record 11
            ... 10 ERROR lines in all
    boundary check: 0 of 3 items failed

On 1.0 each beam delivered 10 of its 19 records: the lines with b_line = 0
(one at t = 0, four runs at the middle value, four at 255) lost every run
whose magnitude is exactly 16t. The integer-bits comparator delivered 23:
four extra single-column runs per beam on the lines with b_line 15 modulo
16, at the middle value (peak 1,695 = 16 x 106 - 1 on beam 0, 2,383 =
16 x 149 - 1 on beam 1) and at 255 (peak 4,079), columns 200 and 281.

With the patched RTL standing for 1.0 (``make eco-boundary-fails``) the
check printed ``FAIL  1.0  BENCH PASS, wanted BENCH FAIL`` and exited 1, as
that target requires. Each target took 21 s on this machine.
