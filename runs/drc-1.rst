drc-1: the router's whole-die check on route-8's final layout
=============================================================

A probe after ``route-8`` had counted about 560 markers on M2 to M6, mostly end-of-line, from the router's own
check, ``drt::check_drc``, run over the whole die of a final layout, while the router had ended every route with 0
markers and sign-off's ``routing`` check passed. This record traces
them. Both runs read ``6_final.odb`` of ``route-8`` (commit e9ffbf5) in OpenROAD on 4 threads, with nothing
changed but the global-routing cell grid that the checker uses to cut the die into work regions.

.. list-table::
   :header-rows: 1

   * - grid
     - time
     - markers
     - by kind
   * - the database's own, 0.57 um cells
     - 313 s
     - 524
     - 314 end-of-line keep-out, 72 corner spacing, 69 metal spacing, 69 end-of-line spacing; 193 of the first
       kind on M3
   * - 0.70 um cells
     - 270 s
     - 547
     - of the same kinds

Not one marker of the first run has a marker of any kind on the same layer within 0.1 um in the second. Every
marker moves with the grid, so none belongs to the layout: they are artifacts of the check's work regions.
Sign-off's ``routing`` check, whose scripts set a grid of their own for each strip, passed on this layout. The 524 markers were not read one by
one, and no marker was judged against the kit's deck.
