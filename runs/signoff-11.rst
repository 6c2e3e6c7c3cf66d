signoff-11: the order of at most three sign-off runs side by side, SIGNOFF PASS for releases 1.0 to 1.3
==========================================================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit e8b8e3c with an empty build folder and an
empty ``HOME``, in 184 minutes (04:58:42 to 08:02:25, 11,023 s), and ended with exit status 0. It is the first run of
the order of commit b329803, in which at most three sign-off runs stand side by side and release 1.3's runs alone
after the others. No other layout or sign-off run ran on the machine while its sign-off runs did; synthesis of the
release 2.0 sources (under a minute each) and testbench simulations ran beside its layout stage.

.. code-block:: text

   SIGNOFF PASS acm: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS acm_1_2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS acm_1_3: 31 passed; not applicable: antenna, rebuilt, levels

Each release's record check passed, and every figure equals signoff-10's: setup at SS +41.6 ps and hold at FF
+6.1 ps in all four, power 31.38 mW (release 1.0) and 31.40 mW (releases 1.1 to 1.3), and the port slack of each
group as in the README.

Time and memory
---------------

The layouts of all four releases, their views, comparisons, own checks and failing cases took the first 40 minutes
(to 05:38). The sign-off runs of releases 1.1 and 1.2 then started at five checks each, release 1.0's a minute later,
with release 1.3's failing cases beside them; the three ended at 07:07, after 89 minutes. Release 1.3's run followed
alone at eight checks, 50 minutes to 07:57, and its port slack and failing case to 08:02.

Used memory (total less available, sampled every 5 s from ``/proc/meminfo``) peaked at 42.6 GB at 05:46:45, with
the three sign-off runs and release 1.3's failing cases side by side, and stood above 40 GB for about five minutes
(05:46 to 05:51). The sampler was stopped at 07:59, after the last sign-off run had ended and while only the port
slack scripts ran.

Three runs side by side held the memory under the machine's 48 GB, but the run took 47 minutes longer than
signoff-10's 137, because the three runs shared the cores for 89 minutes and release 1.3's then ran alone.
