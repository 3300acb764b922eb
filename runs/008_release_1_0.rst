.. ============================================================================
.. 008_release_1_0.rst : release 1.0 build and sign-off
.. ============================================================================

======================================
Run 008: release 1.0
======================================

This run builds release 1.0 from a clean checkout with an empty build folder
and signs it off. The layout inputs are those of commit 0b61a1f, which
repairs setup to 80 ps from the clock tree on (run 007).

1. Builds
=========

Two clean checkouts were built with ``make backend``, one of 464dd2b and one
of 0565afa, whose changes since 0b61a1f are run records only. Both gave the
same final DEF, byte for byte. The back end reported the following::

    ECO: 350 instances added, 3154 nets to route again
    Route: 0 violations left
    Sinks: 6984 registers of the moment array and solver, largest 32, limit 32
    SLVT: 4622 of 61580 cells, 7.5 % (LVT 56958, other 0), limit 32 %
    Utilization: 57.71 % (cells 9748.3, taps 90.2, macros 7477.3, core 30002.6 um2)
    PASS: hand-off

The first build went through sign-off with ``--record``, which ended in SIGNOFF
OPEN with only ``rtl`` open and wrote ``runs/signoff.csv`` (commit
6827c79). The second was then brought to 6827c79, which changes no input of
the build, and ``make signoff`` ran there.

2. Sign-off
===========

``make signoff`` from the clean checkout of 6827c79 ended as follows::

    OPEN  rtl          4 of 6 items passed, 1085 s
    SIGNOFF OPEN iqe (not signed off): 28 passed; open: rtl; not applicable:
          frozen, antenna, rebuilt, levels, faults

``signoff run signoff/iqe.toml --release`` on the same build ended as
follows::

    FAIL  rtl          4 of 6 items passed, 1150 s
    SIGNOFF FAIL iqe (not signed off): 28 passed; failed: rtl; not applicable:
          frozen, antenna, rebuilt, levels, faults

The following table compares the main figures with run 004 and run 007.

==============================  ==========  ==========  ==========
Figure                          Run 004     Run 007     Run 008
==============================  ==========  ==========  ==========
Setup at SS, all paths          -138.7 ps   +44.4 ps    +82.5 ps
Setup at SS, between registers  +76.3 ps    +66.5 ps    +113.9 ps
Hold at FF                      +8.3 ps     +8.4 ps     +9.1 ps
Static drop VDD, VSS            1.81, 2.61  1.81, 2.61  1.81, 2.61 %
Power at TT, workload           48.99 mW    49.07 mW    49.19 mW
SLVT share                      7.1 %       1.2 %       7.5 %
Routed cells                    61,792      61,492      61,580
==============================  ==========  ==========  ==========

The worst path at SS runs from the history macro's read data into
``window_sum`` (``rd_out[17]`` to ``window_sum[341]``), through the
typical-only macro view, and is an estimate. Every path into the AXI ready
and valid outputs has 727.3 ps or more at SS, and the core reset reaches
``corr_strobe`` with 372.5 ps.

3. Open
=======

Only the two ``rtl`` rows stay open, as the fault of the sign-off command
that run 006 shows. ``--release`` admits no open item, so the release is not
signed off. Not run: the four mutant survivors stay uncaught for the reasons
in section 9.2 of the specification, and ``LANES`` = 2 is not simulated.

4. Continuous integration
=========================

``.ci/run`` on a clean checkout of 6d8960a, with an empty ``HOME`` and an
empty build folder, passed in 7 minutes 52 seconds: the model self-test,
lock, design, bench, coverage and mutants, the flow through detailed
placement with its checks, both equivalence proofs (each ``Verdict:
EQUIVALENT (exit 0)``) and the early checks.
