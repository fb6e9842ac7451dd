repair-1: a second repair round after global route
===================================================

In run ``route-4`` the repair after global route ended its setup pass at +0.8 ps and its hold pass at +5.0 ps,
yet the stage closed at -339.9 ps setup, -21.4 ps hold and 321 slew misses. The loss came after the repair,
when detailed placement legalized the new cells and ``global_route -end_incremental`` rerouted the nets that
they touched. Loaded back with its guides, the stage's database gives the same figures, and its worst path shows
the cause::

    _088792_/Y (AO21x2_ASAP7_75t_R)   x = 165.4 um   net _022775_   261 guide boxes
    place10687/Y (BUFx3_ASAP7_75t_L)  x = 97.3 um    net net10685    81 guide boxes
    u_snoop.beat[1].data[254]$_DFF_P_/D  x = 6.3 um

The two nets span 68 and 91 um, but their guides run south to y = 52 um and north to y = 171 um in steps of one
cell on M2 and M3, the detours of the incremental route through crowded cells. On placement parasitics the same
path has 414 ps of slack. After detailed routing the extracted layout read -308.5 ps on it, since the router
follows the guides.

The fix repeats the repair on the rerouted wires: ``flow/5_1_grt.tcl`` now runs slew, setup and hold repair,
detailed placement and the incremental route twice. The second round buffers or resizes the few nets that the
first reroute detoured, and its own reroute touches far fewer nets. Both trials ran on the database of
``route-4`` in scratch folders at 2 and 3 threads.

.. list-table:: at SS and FF on global-route parasitics
   :header-rows: 1

   * - figure
     - ``route-4``, one round
     - second round on the stage's database (setup and slew only)
     - whole stage with two rounds, from the tree stage
   * - setup WNS (ps)
     - -339.9
     - -1.7
     - +1.3
   * - setup TNS (ps)
     - -2,327.8
     - -1.7
     - 0
   * - hold WNS (ps)
     - -21.4
     - -21.4 (not repaired)
     - +5.0
   * - slew misses
     - 321
     - 0
     - 0

The detailed route and sign-off of a layout with two rounds wait for the next full run.
