Release 1.0
===========

Release 1.0 of erquy_dpe is commit 026a4ba, the commit on which run make_signoff_026a4ba ran its sign-off and own
checks from a clean checkout (runs/make_signoff_026a4ba.rst gives the commits at which its earlier stages ran, and why
their results are those of 026a4ba). The commit hash is the reference; a tag, ``release-1.0``, was also set on it in
the working repository.

Release bars: ``signoff run signoff/erquy_dpe.toml --release -j 8 --out build/signoff_release/erquy_dpe`` in the same
checkout and build folder, after ``make signoff`` (09:00 to 09:31), with runs/signoff.csv as that run's ``--record``
had written it (the same content is committed after 026a4ba):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erquy_dpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed; the ``record`` group compared the 17 recorded figures with the run's and found each within its
tolerance. No fault is listed with ``release = true``, so the release run checked nothing that the closing run had not.

Open at the release, as the project's own items (signoff/pending, README):

- Trunk: core insertion 398.7 ps at SS against 350 (met at TT and FF), core skew 109.0 ps at SS against 80, core port
  registers 28.6 ps from their mean at SS against 25; the fab domain meets every bound (runs/trunk_report_make_signoff_026a4ba.txt).

CI: ``.ci/run`` on a clean clone of 026a4ba with an empty HOME exited 0 (08:38 to 08:51).
