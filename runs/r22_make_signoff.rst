r22: make signoff with the new own checks, from a fresh clone
==============================================================

Runs r18 to r21 added the flat timing check and the STIL check to the own checks of both releases, and the spare-cell
simulation to ``make signoff``, each run on its own in the clone of run r17. This run repeats the whole of
``make signoff`` with them, from a fresh clone of commit ad528ef with an empty build folder and an empty ``HOME``:
synthesis and layout of release 1.0, the patched copy, the ECO stage, the GDS and views of both layouts, the own
checks of both, the spare-cell checks and the whole sign-off run of each configuration with ``--record``. It took
5,722 s and ended with exit 0.

.. code-block:: text

   SIGNOFF PASS ogm_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ogm_mapper-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both layouts are byte for byte those of runs r12 to r17 (GDS MD5 ``71994c829678795d7616afb44c6d9b46`` for release
1.0 and ``9a44ac33cb9c35737390a330c31faf1c`` for release 1.1, ECO DEF ``8d5f2bc42b849323a7aa480b052a35b6``), and the
timing models, LEFs, netlists and STIL files of both equal those of run r17. Every sign-off check line equals run
r17's, run times and folder names aside, and ``runs/signoff.csv`` took the same figures. Every own check passed on
both layouts, with the figures of runs r19 to r21 for the new ones.

Not covered: the release run (``--release``) was not repeated, since the layouts and the sign-off configuration are
those of run r17. Excerpt: ``r22_make_signoff.txt``.
