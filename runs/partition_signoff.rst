Partition through routing and sign-off (runs 9 and 10)
=======================================================

Both runs take the partition from the synthesized netlist to GDS in the
project's flow and judge it with a whole sign-off run in both modes and at
the slow, typical and fast corners. The flow from floorplan to the merged GDS
takes under two minutes on 8 threads, and the sign-off run about 20 minutes
on 6 cores.

What changed from the trial (run 8)
-----------------------------------

- The tree stage no longer repairs timing itself. Its hook reads the SDC
  again once the tree is built, so that the port delays count from the mean
  register arrival of the real tree, and then repairs setup and hold with
  margins of 5 and 15 ps. The trial had repaired against ideal-clock port
  delays and missed setup at the ports by 260 ps.
- Clock wires are estimated on M5 before the tree is built.
- The timing views are written from the routed database with its extracted
  parasitics and propagated clocks, one corner a session, and each session
  also writes the mean register latency that the top balances to.
- ``test_mode`` is listed under ``[[allow]]`` as an unread input, with its
  reason. The partition's clock gates take ``scan_en``, and its registers
  have synchronous resets that need no test bypass.
- Each macro is counted at 2.5 mW (``power.macro_mw``), as the
  specification says.

Run 9
-----

Every check passed but one::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between:
            cfg_coef_bin[0], cfg_coef_data[14], cfg_coef_set, cfg_coef_we

The placer's port buffering had passed over these four inputs, and the
placement repair had taken the buffer off a fifth. A script after port
buffering now puts a buffer on every input that meets logic directly and
keeps every input's buffer from later repair (``port_buffers.tcl``).

Run 10
------

``SIGNOFF PASS fdeq_part``, 27 checks passed. Lines from the report::

    slack setup/func/SS      0.030454 ns, u_factors.g_bin[2].value[1] to u_taps.g_bin[0].first_above[29]
    slack hold/func/FF       0.012999 ns, tap_up[9] to u_taps.jitter_up[9]
    clocks port_skew/func/SS 0.0076 ns (at most 0.05), 0 of 462 port registers over
    clocks slew/func/TT      26.3 ps (at most 60)
    ir drop/VDD              0.67014 % (at most 1), 4.69 mV at u_buffer.u_b1_lo.u_macro
    ir drop/VSS              0.79571 % (at most 1), 5.57 mV at u_buffer.u_b0_hi.u_macro
    power total              44.16 mW on the run test=workload, mode func, corner TT
    routing                  0 violations, 0 opens, 0 shorts, 0 nets above M5
    lvs                      0 opens, 0 shorts of 33735 nets

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8 (trial)
     - Run 10
   * - setup, worst, SS
     - -260 ps
     - +30.5 ps
   * - hold, worst, FF
     - +3.5 ps
     - +13.0 ps
   * - clock latency at the registers, SS (mean)
     - 216 ps
     - 201 ps
   * - cell area
     - 4,045 um2
     - 3,985 um2
   * - power, TT, workload
     - 44.3 mW
     - 44.2 mW
   * - static drop VDD / VSS
     - 0.90% (one rail)
     - 0.67% / 0.80%
   * - verdict
     - FAIL
     - PASS

Paths through the register file rest on its typical-only view with a 10%
derate, so they are estimates, and so are the drop and the power. Runs 9 and
10 counted each register file at 8 mW, the internal power of its Liberty
view plus the specification's 2.5 mW. From run 16 on, sign-off reads the
view without its power tables, and the same layout gives 22.6 mW (see
``top_signoff.rst``). The DRC deck ran on 36 of the die's 100 windows, as the
sign-off command samples it, and 10,826 markers lie in rules that stock
blocks break too, which it does not judge. The deck has no device LVS for
ASAP7, so LVS traced the GDS's metal to the cells' pins.
