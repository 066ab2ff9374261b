Hit latency from the tag read, every release
============================================

The review of release 1.3 found two figures that did not measure the same
thing: the specification puts a hit in the output register at edge 7 after
its lookup starts, the 1.3 bench printed 8, and the README gave 7 for 1.1 and
8 for 1.3. ``make -j2 hit-latency`` (tests/latency/latency.mk, commit c44b331
with the 1.4 bench of 77130b8) measured the latency in each release's own
bench, built in its own copy with a probe bound in. The probe counts the edges
from the one at which the tag SRAMs capture a lookup's set index to the one
that loads its setup into the output register. It counts only hits with no
miss ahead of them in flight and no backpressure since the oldest lookup then
in flight started, in the ``hits`` and ``review`` runs.

.. code-block:: text

    1.0 NUM_MAD 10 1.0 ns  hits  1749  typical 7  worst 7  bound 9  walker W 3 to 4  bench figure -  PASS
    1.3 NUM_MAD 10 0.909 ns hits  1670  typical 7  worst 7  bound 9  walker W 3 to 4  bench figure 8  PASS
    1.4 NUM_MAD 5 1.0 ns   hits  1822  typical 7  worst 7  bound 9  walker W 3 to 4  bench figure 7  PASS
    hit latency: every configuration within 9 cycles

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - release
     - hit latency, NUM_MAD = 10 and 5, 1.0 and 0.909 ns
     - figure the bench prints
   * - 1.0, 1.1, 1.2
     - 7 cycles, typical and worst
     - none
   * - 1.3
     - 7 cycles, typical and worst
     - 8
   * - 1.4
     - 7 cycles, typical and worst
     - 7

Every release has the pipeline of 1.0: the lookup, compare, issue, data,
decode, two rebase stages and the output register are byte-identical from 1.0
to 1.4, and 1.2 changed only the walker and the R input buffer. The
specification is right, and so is the README's 7 for 1.1.

The 1.3 bench counts from the ``rlast`` handshake of the list block to the
output register, as it must to check the bound at the ports, and prints that
count less its W of 3. From ``rlast`` the walker takes 3 cycles only when beat
1 follows beat 0 at once, and 4 otherwise (the W of the specification), so
the worst count is 11 and the figure 8, one cycle high. The figure, not the
design, was wrong. Release 1.3's patch and bench are released and stay as
they are, so its figure of 8 stands in runs/signoff.csv, and the documents
now give 7 with this run. The 1.4 bench subtracts 4 and prints 7. No bound
was changed: the bench still holds every hit to W + 9 = 12 cycles after the
list block at the ports, one less than the specification's 13.

``make hit-latency-bad`` showed the check failing twice: release 1.0 held to
a bound of 6 gave ``1400 hits above the bound of 6``, and a tag compare edited
so that no lookup hits (tests/cases/latency_tag_never_equal.sed) gave ``no
hit seen``. The probe ran on the RTL only, not on netlists, and the other
bench runs (random, workload) were not probed.
