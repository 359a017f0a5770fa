r07: the frozen outline to global routing
=========================================

After run r06 the settings took the outline of RTL freeze (core 2,754.72 by 1,825.74 um), the stitcher's second
pattern for reset first stages and the repair stage's fixes. `make global-route THREADS=6` ran the committed flow
from synthesis into a separate build folder, to see that the new outline places, stitches and routes before the
next full pass. Detailed routing and sign-off were not run.

::

   floorplan: 3 macro columns, channels 129.63 um wide
   scan: chain lengths                      464 to 465
   scan: lockup latches                           16
   scan: scan wire a flip-flop, um             22.72
   clock: hold cells                                   1841
   clock: hold cells in front of macro inputs           271
   clock: macros clocked after a capture register         0
   route: after global routing, setup -0.632 ns, hold -0.539 ns
   route: after repair, setup 0.101 ns, hold -0.214 ns

The wider core gives channels of 130 um between the macro columns, against 112 um in r06. Global routing had no
overflow. The stitcher placed no reset or synchronizer first stage before a lockup latch or a scan output
(the stage checks this and fails otherwise); whether `crossings` now passes is known only after the next
sign-off run. Hold after repair at global route is -0.21 ns, as in r05, and is left to the repair stage on the
routed database.
