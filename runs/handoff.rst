Hand-off views on tile 11 and top 12
====================================

``make handoff`` (``flow/handoff.mk``) was run on the databases of tile 11 and
top 12 and the results of tile sign-off 11 and top sign-off 12, with its output
in a scratch folder (``HANDOFF_DIR=build/h3/handoff``), so that nothing was
written into the build folders of either level.

In the checkout it stopped at once, because ``constraints/scd_top_func.sdc``
held an edit made after top sign-off 12 (the scan inputs' func budget)::

    scd_tile: sign-off verdict PASS
    scd_top: sign-off verdict OPEN
    handoff: scd_top_func.sdc: constraints/scd_top_func.sdc has changed since sign-off ran on it
    handoff: FAIL, nothing written to build/h3/handoff_worktree

That is the failure the check is for: an SDC that was not signed off must not
be handed over. To see the target pass, we ran it from a folder that held the
committed SDC files and configurations of HEAD b36d84b, byte for byte those
that both sign-offs list as inputs, with ``build/`` linked to the real one::

    scd_tile: sign-off verdict PASS
    scd_top: sign-off verdict OPEN
    handoff: 18 views in build/h3/handoff

It copied 11 views of the tile and 7 of the top (about 800 MB) in 1.8 s, and
``sha256sum -c SHA256SUMS`` in the output folder passed.

Failures on bad inputs
----------------------

Each bad input was made in a copy of the sign-off folder under ``build/h3/``
(links to the real files, one of them removed or replaced) and passed with
``HANDOFF_SIGNOFF``.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - tile's TT SPEF removed
     - FAIL: ``scd_tile_TT.spef: build/h3/bad_signoff/scd_tile/parasitics/TT.spef is missing``
   * - top's SS SPEF replaced by a copy dated 04:00, before the top's database (04:29:10)
     - FAIL: ``scd_top_SS.spef: build/h3/bad_signoff/scd_top/parasitics/SS.spef is older than build/scd_top/8_final.odb``
   * - the checkout, with the edited ``constraints/scd_top_func.sdc``
     - FAIL: ``constraints/scd_top_func.sdc has changed since sign-off ran on it``
   * - none (HEAD's configurations and SDC)
     - PASS, 18 views

In each failure the output folder was left as it was. Not tried: a missing or
FAIL sign-off report, and a top GDS older than the tile's GDS, which take the
same paths through the target as the cases above.

Hand-off of tile 13b and top 16
-------------------------------

``make handoff`` ran at 12:48 on the build of ``make signoff`` (started on
69daeda), after tile sign-off 14 and top sign-off 16 had both said SIGNOFF
PASS, and before the release-bar runs emptied the sign-off folders. It took
2 s:

::

    scd_tile: sign-off verdict PASS
    scd_top: sign-off verdict PASS
    handoff: 18 views in build/handoff

The views are copies of the files that ``sources.txt`` lists, and
``SHA256SUMS`` holds their hashes. The SPEF views are the recording runs'
own extraction. The release-bar runs that followed emptied and rewrote the
sign-off folders, so those SPEF files were written again; the copies in
``build/handoff`` were not compared with them.

Hand-off of release 1.0 (tile 14 and top 19)
--------------------------------------------

``make release`` ran ``make handoff`` at 06:06 on a66ea19, after tile
sign-off 19 and top sign-off 20 had said SIGNOFF PASS under the release bars
and every own check had passed:

::

    scd_tile: sign-off verdict PASS
    scd_top: sign-off verdict PASS
    handoff: 18 views in build/handoff

The SPEF views are the release run's own extraction.

