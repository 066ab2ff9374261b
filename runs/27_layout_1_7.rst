Layout of release 1.7 and its sign-off
======================================

This run is the layout of ``pfu_m8`` with two faults of release 1.6 mended:
the 1.6 copy with ``m8/pfu_m8_resets.patch`` (and the document patch
``m8/pfu_m8_docs.patch``), laid out at eight threads in the 1.1 outline. It
was run on this build, not from a clean clone.

Faults
------

Counter reads during a core reset. The counter snapshot's acknowledge
followed the synchronized request with no qualification, so the handshake
went on through a core reset and loaded snapshots of the cleared counters
into the fabric copies. The new case of the core reset run
(``core_reset_counter_reads``) reads HIT_COUNT, MISS_COUNT, ERROR_COUNT and
STATUS back to back through resets held 40, 120 and 240 ``hclk`` cycles after
traffic with about one error beat in ten. On the 1.6 crossing it fails at
once (``make m8-counter-reads-bad``):

.. code-block:: text

    ERROR cycle 16909: core_reset_counter_reads hold 40: register 0c reads 00000000 in the reset, 00000029 before it
    ERROR cycle 16916: core_reset_counter_reads hold 40: register 10 reads 00000000 in the reset, 00000068 before it
    ERROR cycle 16924: core_reset_counter_reads hold 40: register 14 reads 00000000 in the reset, 00000005 before it
    ERROR cycle 16931: core_reset_counter_reads hold 40: STATUS.RERR reads 0 in the reset

The acknowledge now keeps its value while ``rst_core_n`` is low. A capture
in the reset then never reaches the fabric, because the fabric loads only as
the acknowledge rises, and the first capture after the release takes the
restarted counts. Gating the capture as well would add a term that, by our
reading of the handshake, no port can observe, so it was left out. With the mend the case passes, 84 reads in
the longest reset, and all twelve runs of the bench pass at ``NUM_MAD`` 10.

``hresetn`` timed for setup only. The constraints gave it a 1,400 ps bound
and a false hold path. It now carries ``-max 1100`` and ``-min 0`` on
``hclk`` in both modes, as the AHB inputs do. Timed on the routed design with
the flow's corners, its 171 endpoints have at least +35.7 ps of hold at FF
(``u_ahb_regs.ahb_hrdata[2]``, through the input buffer, an AND3 and an
AO331) and +916.9 ps of setup at SS, so the repair added no buffer for them.
The first sign-off run failed ``sdc`` on it:

.. code-block:: text

    FAIL  sdc          19 of 21 items passed, 483 s
            fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.1] ns against the mean clock arrival at SS)

The configuration now gives ``hresetn`` the AHB budget, and ``signoff run
--only sdc`` passed 21 of 21 items.

Results
-------

``signoff run signoff/pfu_m8.toml --record -j 8`` passed every other check
and wrote the ``pfu_m8`` rows of runs/signoff.csv. runs/signoff_1_7.txt holds
its lines and those of the ``sdc`` run. ``make m8-checks`` passed on the same
database with its bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.6 (run 25_layout_m8)
     - 1.7 (this run)
   * - power, standard cells (goals 45.0, 17.0)
     - 40.43, 15.66 mW
     - 40.41, 15.63 mW
   * - setup at SS, TT, FF
     - +55.6, +184.3, +237.3 ps
     - +36.8, +181.0, +234.0 ps
   * - hold at FF, SS
     - +14.2, +37.8 ps
     - +14.3, +36.5 ps
   * - shift setup at SS
     - +769 ps
     - +759.8 ps
   * - static drop, VSS and VDD
     - 1.01 %, 0.99 %
     - 1.00 %, 0.99 %
   * - cells synthesized, placed; SLVT
     - 29,976, 39,211; 5.69 %
     - 30,004, 39,269; 4.18 %
   * - utilization after routing
     - 54.79 %
     - 54.75 %
   * - hold buffers
     - 1,267
     - 1,360
   * - excepted endpoints
     - 1,226
     - 542
   * - coverage; sign-off mutants
     - 100/100 (701, 329); 28 of 30, 20 of 20
     - 100/100 (702, 331); 28 of 30, 20 of 20
   * - abstract against 1.1's
     - 0 differences
     - 0 differences

The worst setup path at SS runs in the rebase
(``u_rebase.g_pair[0].g_dual.product_q[0]`` to ``u_rebase.setup_q[92]``).
The netlist changed by a few cells, and the placement with it. The two survivors of
sign-off's mutant draw are those of 1.5 and 1.6.

``make m8-mutants`` ran on the same build afterwards: of the 16 mutants of
the 1.6 and 1.7 lines, 13 were caught, the three of the counter acknowledge
by the core reset and AHB runs, and three survived as listed in 1.6. The
release run is run 28_release_1_7.
