.. ---------------------------------------------------------------------------
.. runs.rst : table of layout runs and their sign-off figures
.. ---------------------------------------------------------------------------

===========
Layout runs
===========

Each run of the layout flow that decided something is listed below, with
its record in the file of the same number. WNS, TNS and hold are given as
the flow's figure on extracted wires (global-route estimate for run 01)
and sign-off's, both at the slow corner for setup and at the worst corner
for hold. Overflow counts the global-route edges short of tracks. Runs 17
to 31 are timed at 5.80 ns, the others at 6.45 ns.

===  ==========  =======  =======  ==============  ==============  ==============  ========  ===  ============  ==========================================
Run  Date        Commit   Stage    WNS ns          TNS ns          Hold ns         Overflow  DRC  Area, util.   Note
===  ==========  =======  =======  ==============  ==============  ==============  ========  ===  ============  ==========================================
01   2026-12-24  30f542d  finish   +0.58 / -2.06   0.0 / -710.5    +0.10 / +0.09   0         0    2.84, 63%     first full run, LEF wire values
02   2026-12-24  eb49d73  finish   +0.24 / +0.33   0.0 / 0.0       +0.01 / +0.07   0         0    2.92, 65%     wire values fitted to extraction, margins
03   2026-12-24  446c96e  finish   +0.33 / +0.41   0.0 / 0.0       +0.07 / +0.08   0         0    2.93, 65%     buffer at every port, one port left
04   2026-12-24  90aa9f0  finish   +0.11 / -       0.0 / -         +0.03 / -       0         0    2.95, 66%     port nets untouched, not signed off
05   2026-12-24  11a46be  finish   +0.08 / +0.17   0.0 / 0.0       +0.10 / +0.11   0         0    2.95, 66%     hold 0.15 ns on global routes, passes
06   2026-12-24  179876e  finish   +0.44 / +0.49   0.0 / 0.0       +0.07 / +0.11   0         0    3.05, 68%     RTL with new register stages, passes
07   2026-12-24  af1ee7e  finish   +0.01 / +0.06   0.0 / 0.0       +0.06 / +0.06   0         0    3.06, 63%     outline refitted to 63%, passes
08   2026-12-24  f648274  finish   +0.31 / +0.51   0.0 / 0.0       +0.02 / +0.06   0         0    3.06, 63%     west column TopMetal1 pair, IR 0.60% VDD
09   2026-12-24  bfcf236  finish   +0.21 / +0.57   0.0 / 0.0       +0.15 / +0.09   0         0    3.07, 63%     added cells follow their driver's domain
10   2026-12-24  a620a15  finish   +0.16 / +0.50   0.0 / 0.0       +0.08 / +0.09   0         0    3.07, 63%     whole global route after repair, recorded
11   2026-12-24  cc5295b  finish   +0.36 / +0.51   0.0 / 0.0       +0.12 / +0.12   0         0    3.08, 63%     eco stage on extracted wires, 409 cells
12   2026-12-24  c3099c6  signoff  +0.36 / +0.51   0.0 / 0.0       +0.12 / +0.12   0         0    3.08, 63%     run 11 rebuilt from a clean checkout, recorded
13   2026-12-25  0d7e3a9  finish   +0.29 / +0.60   0.0 / 0.0       +0.14 / +0.14   0         0    3.11, 64%     spare groups and decoupling cells, partial
14   2026-12-25  ee62d5d  finish   +0.28 / +0.49   0.0 / 0.0       +0.14 / +0.15   0         0    3.08, 63%     switched Metal5 at 15.12 um, 256-cycle 1.43%
15   2026-12-25  cd69fea  signoff  +0.19 / +0.21   0.0 / 0.0       +0.14 / +0.15   0         0    3.10, 64%     release 1.1: runs 13 and 14 joined, recorded
16   2026-12-25  cccb4e2  signoff  +0.27 / +0.52   0.0 / 0.0       +0.14 / +0.15   0         0    3.10, 64%     release 1.2: metal-only, 14 spares, recorded
17   2026-12-25  29b4dff  timing   -0.33 / -0.13   -39.0 / -1.8    -               -         -    3.10, 64%     1.2 at 5.80 ns; flow column: Liberty 0.1.4
18   2026-12-25  dd948f2  signoff  +0.06 / +0.14   0.0 / 0.0       +0.09 / +0.09   0         0    3.23, 66%     release 2.0 at 5.80 ns, SRAM clocks, recorded
19   2026-12-25  638276d  signoff  +0.06 / +0.14   0.0 / 0.0       +0.09 / +0.09   0         0    3.23, 66%     release 2.0.1: run 18 rebuilt, mended bench
20   2026-12-26  0a4e418  power    -               -               -               -         -    3.23, 66%     2.1 baseline, 18.778 mW after link-up
21   2026-12-26  9949e63  signoff  +0.18 / +0.20   0.0 / 0.0       +0.14 / +0.15   0         0    3.21, 66%     release 2.1: 125 gates, 150.9 mW, recorded
22   2026-12-26  643b515  signoff  +0.18 / +0.20   0.0 / 0.0       +0.14 / +0.15   0         0    3.21, 66%     run 21 rebuilt, all project checks pass
23   2026-12-26  800467e  finish   +0.21 / -       0.0 / -         +0.14 / -       0         0    3.23, 66%     EM on run 22: Metal5 1.42; pad straps 30 um
24   2026-12-26  800467e  signoff  +0.21 / +0.23   0.0 / 0.0       +0.14 / +0.14   0         0    3.23, 66%     release 2.2, check-em passes, 25 of 26 checks
25   2026-12-26  a485a0e  signoff  +0.21 / +0.23   0.0 / 0.0       +0.14 / +0.14   0         0    3.23, 66%     run 24 rebuilt, all 26 project checks pass
26   2026-12-27  0387181  eco      -               -               -               -         309  -             release 2.3 mends: eco route over capture SRAMs
26b  2026-12-27  2233e6a  signoff  +0.18 / +0.14   0.0 / 0.0       +0.14 / +0.14   0         0    3.21, 66%     2.3 layout; crossings entry stale, checks 25/26
27   2026-12-27  663d971  signoff  +0.18 / +0.14   0.0 / 0.0       +0.14 / +0.14   0         0    3.21, 66%     release 2.3, run 26b's checksums, recorded
28   2026-12-27  1e517c5  signoff  +0.05 / +0.19   0.0 / 0.0       +0.13 / +0.13   0         0    3.22, 66%     2.4 RTL; 12 capture SRAM pins over slew
29   2026-12-27  7776e3a  eco      -               -               -               -         -    -             run 28's inputs, stopped when 28 failed
30   2026-12-27  110eed9  signoff  +0.05 / +0.19   0.0 / 0.0       +0.13 / +0.13   0         0    3.22, 66%     release 2.4: eco passes; check-em 1.063
31   2026-12-27  c8456b9  signoff  +0.07 / +0.13   0.0 / 0.0       +0.13 / +0.13   0         0    3.22, 66%     release 2.4.1: switched Metal5 3 um; check-em 0.747
===  ==========  =======  =======  ==============  ==============  ==============  ========  ===  ============  ==========================================
