cts-4: where the routed insertion goes, and a pad trim on extracted wires
=========================================================================

Run ``route-4`` measured 376.7 ps of insertion at SS on its routed layout, against 350. The latest register sat
behind a 30 ps delay pad that balancing had put in front of its gate. These trials read the routed layouts of
``route-4`` (without its ECO) and ``route-5`` (after detailed routing, before the ECO), extracted with the kit's
rules, at SS with clocks propagated. The scripts ran in scratch sessions and are not part of the flow.

Latest path of ``route-4``, routed and extracted (delay includes the wire ahead of each cell)::

    clk (in)                                             11.1
    clkbuf_trunk_508/Y   BUFx24    1 sink    25.7 fF     26.7
    clkbuf_L5_167/Y      BUFx24    4 sinks   44.1 fF     77.6
    clkbuf_L4_253/Y      BUFx24    4 sinks   31.8 fF     53.9
    clkbuf_L3_254/Y      BUFx24    4 sinks   36.8 fF     45.9
    clkbuf_L2_270/Y      BUFx24    4 sinks   14.7 fF     59.8
    clkbuf_L1_274/Y      BUFx24    5 sinks    3.7 fF     27.2
    clkpad_994/Y         BUFx2     1 sink     6.3 fF     30.3
    ...u_out_gate.u_icg_clone_3/GCLK  ICGx8DC  28 sinks  26.8
    bank[2].u_bank.out_data[194]$_DFF_P_/CLK             17.3     376.7

Three findings came out of it.

- The wide rule lowers no resistance in extraction. The kit's extraction rules hold one width for each layer, so
  the trunk's 77.6 um on M5 at 0.12 um extracted at 1,475.8 ohm (19.0 ohm/um, the thin wire's value) and its
  36.9 um on M6 at 0.16 um at 439.8 ohm (11.9 ohm/um). The trunk net has 3,475 ohm and 23.4 fF in all. The rule
  still spaces the trunk from its neighbours, so it stays, but the insertion figures do not credit its width.
- Placement estimates rank the leaves well but miss single branches. Over the 1,107 leaves of ``route-4`` the
  estimate (M5 wire for every clock net) is 41.3 ps above the extracted arrival on average, with a standard
  deviation of 5.4 ps and a correlation of 0.82. The latest extracted leaves lie 20 to 28 ps above that mean
  offset, grouped under a few upper branches whose routed wires came out slower than estimated. Estimating
  with M6 across and M5 up moves the mean offset to 17.5 ps and leaves the ranking as it was.
- The tree without its pads is faster than the balance target. Taking each leaf's pad delays off its extracted
  arrival, the latest leaf without a pad above it came at 350.6 ps in ``route-4`` and 338.8 ps in ``route-5``
  (both ``bank[0].u_bank.u_out_gate.u_icg_clone_10``), while padded leaves reached 376.7 and 358.5 ps.

The ECO (``flow/5_3_eco.tcl``, with ``flow/clock_trim.tcl``) now trims the pads on the extracted wires before
its repair. A pad is taken out when a leaf below it arrives later than the latest unpadded leaf and every leaf
below it stays no earlier than the tree's earliest leaf without the pad, so that skew does not grow. Each round
takes out the highest such pad of every branch and times the tree again. The nets whose pins changed are
rerouted with the ECO's other changes.

.. list-table:: leaf arrival at SS on ``route-5``'s extracted layout, trim on a scratch copy (merged nets keep
   their extracted wires, without the removed pad's stub)
   :header-rows: 1

   * - round
     - earliest leaf (ps)
     - latest leaf (ps)
     - latest unpadded leaf (ps)
     - pads taken out
   * - before
     - 312.0
     - 358.5
     - 338.8
     - 0
   * - 1
     - 302.9
     - 345.9
     - 338.0
     - 136
   * - 2
     - 300.9
     - 341.1
     - 337.7
     - 64
   * - 3
     - 300.9
     - 340.5
     - 337.7
     - 7

Setup stayed at -51.3 ps and hold went from -4.8 to -14.0 ps in that session, both before the ECO's repair.

Two other changes were tried and left out. Trimming the same way on global-route parasitics (in
``flow/5_1_grt.tcl``, on the database of commit 3ca31ca with the change below) found nothing to take out: the
global-route estimate put every leaf between 284.3 and 351.6 ps with the latest leaf unpadded, so the slow
branches appear only after detailed routing and extraction. Splitting the 13 lowest nodes whose children lay
more than 60 um (L1) or 100 um (L2) apart, among them the node above the latest unpadded leaf, lowered the latest
unpadded placement estimate from 383.2 to 378.3 ps and the balanced leaves from 359.1-395.3 to 355.1-389.6 ps;
that trial was stopped during global route, so it has no routed figure, and the tree stage is unchanged.

In run ``route-6`` the ECO took out the same 209 pads, and the project's check on the final layout read 357.2 ps
of insertion and 55.9 ps of skew at SS (259.8 and 48.2 ps at FF), against 376.7 and 64.8 ps in ``route-4``. The
trim's own estimate had been 340.5 ps. The 16.7 ps between them came with the reroute of the merged nets. The
latest register, ``u_tag_array.entry[26].line[16]``, sits under ``clkbuf_L1_187``, whose net had a pad taken off
one of its five sinks; rerouted by the ECO, that net grew from 8.9 fF and 1,125 ohm to 16.7 fF and 2,757 ohm, and
its other sinks came later with it::

    clkbuf_L1_187/Y      BUFx24    5 sinks   24.7 fF     29.6    275.4
    clkpad_392/Y         BUFx2     1 sink     5.9 fF     50.7    326.1
    u_tag_array.gate[26].u_gate.u_icg_clone_2/GCLK       26.7    352.8
    u_tag_array.entry[26].line[16]$_DFF_P_/CLK            4.4    357.2

The insertion is still 7.2 ps over. Trimming again on the extracted wires after the ECO's reroute, with a second
detailed route of the few nets it touches, was not tried.
