eco-1: the ECO's detailed route and DRT-1231
============================================

The routed ECO's incremental detailed route stopped with DRT-1231 in every run so far, three times in ``route-4``
and three times in ``route-5``, each time on the SE pin of an SDFH scan flop, about 4 minutes into the 0th
iteration, after pin access had reported every pin with an access point::

    #stdCellPinNoAp        = 0
    [ERROR DRT-1231] Pin u_tag_array.hold_bits\[88\]$_SDFF_PP0_/SE does not have access point

Nothing near the pin had changed. ``u_tag_array.hold_bits[88]$_SDFF_PP0_`` (SDFHx1, at x = 91.530 um, y = 69.930
um, MX) and the 65 other cells within 3 um of it were the same in ``5_2_route.odb`` and ``5_3_eco_placed.odb``,
and its SE net (``net15269``, 55 pins) had kept its wires. The SE pin is an M2 bar 1.018 um long, longer than a
global-route cell (0.57 um), so a cell line crosses every SE pin.

The kept wire reaches the pin on M2 in two pieces that meet at x = 91.770 um with no extension, and that point
is a cell line (161 x 570 nm) and the edge of the 0th iteration's seven-cell windows. The cell's access points
on that pin all lie right of it, the first at x = 91.773 um. The router's source shows the rest. When nets carry
routing, the first iterations run incrementally, and a window takes a pin from any unextended wire end inside it.
It then needs one of the pin's access points inside the window, and stops with DRT-1231 otherwise. A full route
takes its pins from the guides, so it never meets this.

On ``route-5``'s routed layout six nets have such a split on their own pin, with every access point across the
line, which is why clearing the named cell only moved the stop to the next pin:

.. list-table::
   :header-rows: 1

   * - net
     - pin
     - line (um)
     - window edge in
   * - ``net15269``
     - ``u_tag_array.hold_bits[88]`` SE
     - x 91.770
     - iteration 0
   * - ``net15190``
     - ``bank[1]`` ``held[0][20]`` SE
     - x 83.790
     - iteration 0
   * - ``net15276``
     - ``entry[55].line[8]`` SE
     - x 31.920
     - iteration 0
   * - ``net15209``
     - ``held_data[0][500]`` SE
     - x 92.910
     - iteration 2
   * - ``net15435``
     - ``held_data[0][59]`` SE
     - x 168.720
     - iteration 2
   * - ``line_data[442]``
     - ``merge_data[1][186]`` D
     - x 172.710
     - iteration 2

Routed unchanged, the ECO database of ``route-5`` stopped on ``entry[55].line[8]`` SE, the second pin of the
list. ``flow/5_3_eco.tcl`` now also takes the wires off every net whose kept wire ends unextended on a cell line
inside one of its own pins, where two pieces meet, whenever the ECO reroutes anything. Requiring the shared point
leaves out about 51 macro pins whose access points lie on a cell line. The full reroute after a stop stays as the
fallback.

.. list-table:: ECO detailed route of ``route-5``'s ECO database, 4 threads, in a scratch folder
   :header-rows: 1

   * - run
     - pin access (min)
     - routing (min)
     - result
   * - wires as kept
     - 27.9
     - stopped about 10 minutes into iteration 0
     - DRT-1231 on ``entry[55].line[8]`` SE
   * - split nets cleared
     - 38.2
     - 40.4
     - 0 markers, 0 antenna violations

Markers by iteration in the second run: 5,475, 466, 254, 17, 12, 5, 5, 0; peak memory 18.9 GB. That database also
had the other four nets of ``hold_bits[88]`` cleared by an earlier attempt. The whole stage with the change ran
first in run ``route-6``.
