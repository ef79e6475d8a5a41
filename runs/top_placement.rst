Top placement
=============

The top is placed with the eight partitions as hard macros, timed by the slow
view written from the placed partition in a session with one corner.

Run 3 read -125.9 ps after detailed placement. The worst paths were
``part_bin_base[5][0]`` and ``[7][0]`` (a 300 um wire from the configuration
registers at the southwest corner through 15 small buffers), then the
estimator's stage-7 products and ``u_part7/in_valid``. One repair pass by hand
took it to +4.3 ps.

Run 4 came after a new synthesis of the top and read -142.7 ps, on the
estimator's stage-7 products (``u_est.g_mult[2].u_mult.lower_s7``). Synthesis
sizes to its own layout estimate, so the margin left for placement varies from
one netlist to the next. The setup repair of the partition's flow was added to
the top's placement as well (``top_repair.tcl``). Run 5 then read -33.9 ps,
the worst path now ``fft_valid`` into ``u_part0``, which the partition's
``in_valid`` setup of 416 ps caused.

Run 6, with the partition's shorter ``in_valid`` path:

::

  worst slack max -98.85    (global placement)
  worst slack max -77.6     (after resize)
  worst slack max 26.1      (after setup repair)
  worst slack max 29.94     (detailed placement)

The worst path is now inside the estimator (``reciprocal`` to the stage-7
product). The register port's combinational path from ``ahb_hwdata`` to
``ahb_hresp`` has 54 ps, which routing may take. The strip is about 42% used,
and SLVT is 6.8% of the top's cells.

Run 7 added full scan at the top: 3,834 flops swapped for scan flops after the
floorplan and stitched into two ``clk`` chains of 1,365 and one ``hclk`` chain
of 1,104 after global placement. The ten synchronizer flops that stay plain
are the six of the reset synchronizers, which have an asynchronous reset, and
the first stage of each of the four two-flop synchronizers. Worst slack after
detailed placement was +31.2 ps and the die area with the partitions
75,290 um2. SLVT came to 8.9% of the top's cells and 10.2% of the
partition's (``scripts/slvt_share.py`` on the placed DEF).

The clock trunk is not built and IR drop was not run. Those belong to the
first full pass.
