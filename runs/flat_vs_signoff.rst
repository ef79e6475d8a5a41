Flat timing against the top's sign-off (run 17 data)
====================================================

The top is timed in two ways. Sign-off times ``fdeq_top`` with each partition
by its timing view. The project's flat timing reads the routed netlists and
parasitics of both levels and times the whole block in one session for each
mode and corner. On the run 17 data (commit ``a6e81d5``) the same path, from
``ahb_hwdata[0]`` to ``ahb_hresp``, had +36.9 ps of setup slack at SS in
sign-off and +4.6 ps in flat timing. We reran the flat session for func at SS
on the run 17 files. It gave +4.6 ps again, and its full path report was
compared line by line with the one that sign-off kept.

Cause
-----

The path runs through the register port's combinational response logic and
meets no register, partition, trunk or register file. The two reports agree
on everything except the clock arrival at the reference register:

- data from the port to ``ahb_hresp`` is 133.1 ps in both
- both port delays are 900 ps, the setup uncertainty 30 ps and the source
  latency 0
- the 5% derates are the same, and the reconvergence credit is 0 in both

Both readings of the SDC refer the two port delays to an ``hclk`` register
near the mean clock arrival, as the SDC asks. Sign-off (ns) takes that
register at one arrival, at launch and at capture alike::

    0.2200 ^ u_reg_slave.g_set[1].g_bin[10].value[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.9000    1.1200 v input external delay
              1.2531   data arrival time
    2.2200 ^ u_reg_slave.g_set[1].g_bin[10].value[9]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0300    2.1900   clock uncertainty
    0.0000    2.1900   clock reconvergence pessimism
   -0.9000    1.2900   output external delay
              0.0369   slack (MET)

The flat session (ps) took the register's late arrival at launch and its
early arrival at capture, and gave no reconvergence credit for it::

     218.8 ^ u_reg_slave.g_set[1].g_bin[1].value[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     900.0 1118.8 v input external delay
           1251.9   data arrival time
    2186.5 ^ u_reg_slave.g_set[1].g_bin[1].value[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0 2156.5   clock uncertainty
       0.0 2156.5   clock reconvergence pessimism
    -900.0 1256.5   output external delay
               4.6   slack (MET)

The reference register's own spread in the flat session, 218.8 - 186.5 ps, is
the whole gap of 32.3 ps. The capture reference sits 33.5 ps earlier than in
sign-off and the launch reference 1.2 ps earlier, because the helper that the
SDC sources picks the register near the 202.7 ps mean by a different route in
each timer. The same flat script on the same files, run in OpenSTA instead
of the router's timer, gave +36.9 ps with the reference at 220.0 ps on both
ends, so the split comes from the router's timer.

The specification counts every port budget from the mean clock arrival at the
registers, which is one instant for the input and the output. For a path from
port to port this leaves 2000 - 900 - 900 - 30 = 170 ps of the ``hclk`` period.
Sign-off gives exactly 170 - 133.1 = 36.9 ps on this path, because its
reference cancels. The flat session charged the reference register's on-chip
variation against the port budgets, so the flat timing was the wrong session.

Fix
---

``scripts/flat_timing.tcl`` now reads the SDC with its port delays counted
from the mean arrival itself. Wherever the SDC gives a reference pin, the pin
is dropped, and the clock's mean arrival (midway between early and late,
averaged over the registers) is added to the input delay and taken from the
output delay. The mean covers every ``clk`` register of the block, the
partitions' included, and every ``hclk`` register of the top, as before. Each
session writes it as a ``port_reference`` row.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, SS
     - Mean arrival, FF
   * - ``clk``
     - 440.2 ps
     - 268.7 ps
   * - ``hclk``
     - 202.7 ps
     - 107.4 ps

Each session also writes the worst path of the five worst endpoints in every
path group, for setup and for hold, next to its result
(``MODE_CORNER_setup.rpt`` and ``MODE_CORNER_hold.rpt``). After the fix the
flat report of the same path reads::

    1102.7 1102.7 v input external delay
           1235.8   data arrival time
     -30.0 1970.0   clock uncertainty
    -697.3 1272.7   output external delay
              36.9   slack (MET)

Results
-------

All four sessions were run again on the run 17 files, with 4 threads. The
figures before are those of run 17's own flat timing, which the rerun of both
func sessions reproduced exactly. Sign-off figures are those of the top's
run 17 sign-off.

.. list-table::
   :header-rows: 1

   * - Session
     - Flat setup WNS, before
     - Flat setup WNS, after
     - Sign-off setup WNS
     - Flat hold WNS, before and after
     - Sign-off hold WNS
   * - func SS
     - +4.6 ps
     - +30.2 ps
     - +36.9 ps
     - +28.0 ps
     - +27.9 ps
   * - func FF
     - +73.3 ps
     - +91.3 ps
     - +91.3 ps
     - +12.4 ps
     - +12.5 ps
   * - shift SS
     - +332.4 ps
     - +348.6 ps
     - +373.5 ps
     - +28.0 ps
     - +27.9 ps
   * - shift FF
     - +654.6 ps
     - +663.6 ps
     - +674.4 ps
     - +12.4 ps
     - +12.5 ps

The worst flat setup path at SS now lies inside the partitions, which the
top's sign-off does not see. The partition's own sign-off in run 17 has
+30.5 ps on the same path.

The tables below hold the five worst endpoints of sign-off and of flat
timing after the fix, in func mode. Flat endpoints inside a partition come
in several copies of the same slack, which are given in one row. For those
rows the sign-off figure is the partition's own.

Setup at SS:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off
     - Flat before
     - Flat after
   * - ``ahb_hresp``
     - ``ahb_hwdata[0]``
     - +36.9 ps
     - +4.6 ps
     - +36.9 ps
   * - ``u_est.g_mult[0].u_mult.lower_s7[28]``
     - ``u_est.u_reciprocal.reciprocal[1]``
     - +42.3 ps
     - +42.1 ps
     - +42.1 ps
   * - ``u_est.g_mult[1].u_mult.lower_s7[28]``
     - ``u_est.u_reciprocal.reciprocal[1]``
     - +44.5 ps
     - +44.2 ps
     - +44.2 ps
   * - ``u_est.u_correlate_up.imag_imag[19]``
     - ``u_est.tone_s1[1]``
     - +44.7 ps
     - +44.3 ps
     - +44.3 ps
   * - ``u_est.g_mult[1].u_mult.lower_s7[32]``
     - ``u_est.u_reciprocal.reciprocal[1]``
     - +44.9 ps
     - +44.9 ps
     - +44.9 ps
   * - ``ahb_hreadyout``
     - ``ahb_hwdata[0]``
     - +46.0 ps
     - +13.6 ps
     - +46.0 ps
   * - ``u_taps.g_bin[0].first_above[29]`` in ``u_part0``, 1, 4, 5 and 7
     - ``u_factors.g_bin[2].value[1]``
     - +30.5 ps
     - +30.2 ps
     - +30.2 ps

Hold at FF:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Sign-off
     - Flat before
     - Flat after
   * - ``u_est.g_mult[2].u_mult.lower_s7[7]`` (SI)
     - ``u_est.correlation_s6[53]``
     - +12.5 ps
     - +12.4 ps
     - +12.4 ps
   * - ``part_coef_data[13]`` (SI)
     - ``g_count[2].u_count.count[2]``
     - +13.4 ps
     - +13.5 ps
     - +13.5 ps
   * - ``u_est.g_mult[0].u_mult.product[16]`` (SI)
     - ``u_est.g_mult[0].u_mult.product[18]``
     - +13.6 ps
     - +13.7 ps
     - +13.7 ps
   * - ``u_est.g_mult[3].u_mult.lower_s7[16]`` (SI)
     - ``u_est.g_mult[3].u_mult.upper_s7[19]``
     - +13.7 ps
     - +13.7 ps
     - +13.7 ps
   * - ``u_est.u_correlate_up.imag_real[2]`` (SI)
     - ``u_est.correlation_s6[55]``
     - +14.1 ps
     - +14.1 ps
     - +14.1 ps
   * - ``u_factors.g_bin[2].frequency[4]`` (SI) in ``u_part0``, 1, 2 and 5
     - ``u_buffer.write_data[38]``
     - +13.3 ps
     - +13.3 ps
     - +13.3 ps

The bad input of the check still fails as it should. With the DSP clock at
400 ps, func at SS gave -569.8 ps of setup slack and ``flat timing: FAIL``.

Remaining differences
---------------------

Register-to-register paths of the top agree with sign-off to within 0.4 ps
at the endpoints above. Paths with one port still differ, for reasons that
we did not change:

- Sign-off times its reference register at the late arrival in setup and
  the early arrival in hold, 220.0 ps for ``hclk`` setup at SS against the
  202.7 ps mean. Flat timing now counts from the mean, so most ``hclk``
  inputs show 17.3 ps more setup slack than in sign-off, and ``hclk`` outputs
  17.3 to 24.6 ps less.
- For ``clk`` the top's sign-off counts only the top's own registers, whose
  mean is 413.7 ps at SS and 237.1 ps at FF, and times its reference
  register early in hold. At FF flat timing therefore gives ``clk`` inputs
  about 50 ps more hold slack than sign-off, and ``clk`` outputs about 50 ps
  less.
- The worst shift-mode setup path, ``hresetn`` into
  ``u_fabric_reset_sync.meta``, is timed by flat timing on the falling edge
  as a plain endpoint of its 1,900 ps maximum delay, and by sign-off on the
  rising edge with the library recovery time (+33.5 ps). This was not traced
  further.
- Paths from partition registers to top ports pass through the partition's
  timing view in sign-off. At FF their hold slack is about 50 ps larger in
  sign-off (``ifft_valid`` +175.6 ps against +121.2 ps flat). This was not
  traced.

Sign-off itself was not rerun, and the typical corner was not compared.

After the rebuild (run 21)
--------------------------

Run 21 has the register port with registered responses, so the AHB response
path is gone. Flat timing now also counts the paths from port to port, and
finds none in either mode at either corner. The five worst setup endpoints of
the top's sign-off at SS and the five worst hold endpoints at FF (func), with
the flat session's slack on the same endpoints (a flat session of run 21's
inputs, queried endpoint by endpoint):

.. list-table::
   :header-rows: 1
   :widths: 50 10 16 12 12

   * - Endpoint
     - Check
     - Corner
     - Sign-off (ps)
     - Flat (ps)
   * - ``u_est.g_smooth[2].u_smooth.state[13]``
     - setup
     - SS
     - +67.6
     - +60.4
   * - ``u_est.g_smooth[2].u_smooth.state[12]``
     - setup
     - SS
     - +68.3
     - +61.0
   * - ``u_est.g_smooth[0].u_smooth.state[21]``
     - setup
     - SS
     - +68.5
     - +63.4
   * - ``u_est.u_correlate_up.imag_imag[19]``
     - setup
     - SS
     - +69.0
     - +68.9
   * - ``u_est.u_correlate_lo.imag_imag[19]``
     - setup
     - SS
     - +70.5
     - +70.4
   * - ``u_est.tone_s1[54]`` (from ``tone_data[54]``)
     - hold
     - FF
     - +8.2
     - +64.3
   * - ``g_link[1].westward[1][16]``
     - hold
     - FF
     - +12.9
     - +12.9
   * - ``g_link[1].westward[1][13]``
     - hold
     - FF
     - +13.1
     - +13.1
   * - ``g_link[1].westward[1][10]``
     - hold
     - FF
     - +13.4
     - +13.3
   * - ``u_est.tone_s1[42]/SI`` (scan path from ``u_est.tone_s1[27]``)
     - hold
     - FF
     - +13.8
     - +13.8

The flat session's own five worst setup endpoints all lie inside the
partitions, on the path from ``u_factors.g_bin[2].value[1]`` to
``u_taps.g_bin[0].first_above[29]``, at +30.2 ps. The partition's own
sign-off gives that path +30.5 ps. Its five worst hold endpoints at FF are
the link registers above and the coefficient banks of the register port,
between +12.9 and +13.4 ps, as in sign-off.

Register-to-register paths agree within 0.1 ps, except the smoother's state
registers, which read up to 7.2 ps worse in flat timing. Their paths stay
inside the estimator and were not traced further. The input paths differ by
the reference of the port budgets. Sign-off at the top counts them from the
mean arrival at the top's own registers, and flat timing from the mean over
every ``clk`` register, the partitions' included, which is 26.5 ps later at
SS and about 31 ps later at FF. Hold on the tone inputs therefore reads
about 56 ps better in flat timing. The interface specification, section Top
ports, names both references.
