place-1: first trial netlist
============================

The first full-size netlist (32 entries a bank, 128 tags) was synthesized at the slow corner and taken through
detailed placement on the planned floorplan, with scan flops swapped in and the RTL's 155 clock gates.

Synthesis gave 84,233 cells, of which 18,889 flops, and 21,124 um2 with the macros. The floorplan step sized the core
from that count to 240.3 x 192.2 um at 49.8% starting utilization. After timing repair and detailed placement the
estimated setup WNS was -167.6 ps (TNS -18,315 ps). The global route that followed had no overflow on any layer, but
with its wires the WNS fell to -513 ps::

    Startpoint: u_snoop.slot_state[3][2]$_SDFFCE_PP1P_
    Endpoint: bank[3].u_bank.u_data.u_macro
      242.73  779.56 v place19572/Y (BUFx6f_ASAP7_75t_L)
      217.14 1430.99 ^ _148767_/Y (AO21x1_ASAP7_75t_R)     606 ps slew, 37.5 fF
      172.39 1603.38 ^ place16535/Y (BUFx6f_ASAP7_75t_L)
     1604.05 ^ bank[3].u_bank.u_data.u_macro/wd_in[44] (fakeram7_64x256)

The snoop unit chose the bank read and the bank's merge logic drove the macro's pins in the same cycle, across two
long wires from the middle column to the far bank. ``wb_ready`` to ``wb_data`` missed by 392 ps for the same reason.

Two decisions followed. The count was above the 50,000-cell estimate, so ``POT_ENTRIES`` went to 24, the smallest
size the architects accept (75,487 cells at 24 in a synthesis of the same RTL). Every bank macro input was then
registered inside its bank, the snoop dispatch and the head's store-queue read were registered, and the ready inputs
were moved to a final mux.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
   * - cells after synthesis
     - 84,233
   * - WNS after detailed placement
     - -167.6 ps
   * - WNS after global route
     - -513.0 ps
   * - global-route overflow
     - 0
   * - global-route run time
     - 24 minutes
