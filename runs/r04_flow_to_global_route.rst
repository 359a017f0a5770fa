r04: the flow's stages to global routing
=========================================

`make global-route THREADS=8` ran the committed flow through placement and then the new stages, each with its
own database: `5_scan.odb`, `6_cts.odb` and `6_groute.odb`. The RTL was the working tree of the time, which
synthesised to 34,470 cells without buffers and ties and 7,584 registers.

Scan and clock tree
-------------------

::

   scan: chain lengths                      464 to 465
   scan: lockup latches                           16
   scan: plain flip-flops off the chains         155
   scan: scan wire a flip-flop, um             22.52
   flow: scan stitching took 25 s
   clock: before repair, setup -1.929 ns, hold -0.973 ns
   clock: hold cells                                   2054
   clock: hold cells in front of macro inputs           274
   clock: setup worst slack, ns                       0.033
   clock: hold worst slack, ns                        0.050
   clock: macros clocked after a capture register         0
   flow: clock tree took 108 s

Every macro was clocked 110 to 240 ps ahead of its first capture register. The figures of the clock tree stage
rest on the placement estimate of the wires.

Global routing
--------------

::

   route: after global routing, setup -9.539 ns, hold -1.788 ns
   eco: u_dt0.u_macro was clocked 256 ps after its first capture register, now at 3.165 ns against 3.092 ns
   eco: u_fb3.u_macro was clocked 299 ps after its first capture register, now at 3.114 ns against 3.011 ns
   route: after repair, setup -3.998 ns, hold -2.020 ns
   route: tns max -41.79
   flow: global routing took 782 s

The route had no overflow before and after repair (usage 18%), and antenna repair left 0 violations. Setup repair
on the first route reached +0.057 ns, and hold repair stopped at -1.422 ns (RSZ-0064, 1,584 endpoints). The
route after repair then read -4.00 ns of setup, because it took other detours through the channels than the
route that repair had timed. On the routed wires five macros were clocked up to 299 ps after their first capture
register; lifting their clock pins one level left three of them still 17 to 103 ps late.

.. list-table::
   :header-rows: 1

   * - Slow and fast corner, flow constraints
     - clock tree (placement estimate)
     - global route, before repair
     - global route, after repair
   * - setup worst slack
     - +0.033 ns
     - -9.539 ns
     - -3.998 ns (TNS -41.8 ns)
   * - hold worst slack
     - +0.050 ns
     - -1.788 ns
     - -2.020 ns
   * - overflow
     -
     - 0
     - 0

Timing is not near closure, so detailed routing, fill and the GDS were not started, and the stages
`detail-route` and `final` have not run yet. The cause is the one found in r03: the macros block Metal1 to
Metal4, every north-south wire and clock branch crosses the centre rows in the few channels between macros, and
neither the tree builder nor repair sees the detours until the route. The channel between FB0 and FB1 overlaps
the one between PT1 and DT2 by 13 um only.

Not run: detailed routing, fill, GDS, `make signoff`, sign-off timing per mode, the port skew window, a scan shift
simulation.
