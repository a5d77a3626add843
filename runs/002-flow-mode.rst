002 A mode of the flow's own
============================

Reading run 001 in the capture mode showed the BIST enable register driving 22
loads through no buffer at all:

::

    Startpoint: u_core.u_bist.bist_en$_DFFE_PN0P_
        22    4.336    4.336 ^ u_core.u_bist.bist_en$_DFFE_PN0P_/Q (sg13g2_dfrbpq_1)
                  -1.614   slack (VIOLATED)

The flow had placed and repaired the design with ``func.sdc``, which holds
``test_mode``, ``scan_en`` and the BIST enable register constant.
``repair_design`` leaves constant nets alone, so these nets were never
buffered, although every other mode needs them. The flow now reads
``flow/sdc/flow.sdc``: the functional clocks, with the mode pins and the BIST
enable left free. The test clock muxes stay cut by ``set_disable_timing``, so
each domain keeps one clock.

The first version of that mode timed ``test_mode`` as data, through the scan
output muxes into ``hst_data[7:0]`` against the forwarded clock. Those paths
read -8.66 ns and drew the timing-driven placer toward them. ``test_mode``
changes only between modes, so the flow's mode now has a false path from it
(its net is still buffered). The sign-off modes are unchanged.

The same run also stopped in the placement checks. The Metal1 keep-out over
the notch covered half of the rail on the notch's top edge, so pdngen dropped
that rail and four cells above the notch lost VSS::

    [WARNING PSM-0039] Unconnected instance place14241/VSS at location (1831.376um, 1357.325um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The Metal1 keep-out now stops 0.5 um short of that edge. The check in
``scripts/check_floorplan.py`` allows supply shapes to reach 0.5 um into the
notch for the same reason.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 001 (func SDC)
     - 002 (first flow mode)
   * - Setup WNS, func
     - +0.561 ns
     - +0.306 ns
   * - Setup WNS, flow mode
     -
     - -8.663 ns (test_mode paths)
   * - Hold WNS
     - -0.547 ns
     - -0.537 ns
