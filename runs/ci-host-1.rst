CI on machines with another network set-up (ci-host-1)
=======================================================

Release 1.3's input lists (``checks/release-1.3-inputs.txt``,
``tools/release-1.3-tools.txt``) hold the content hashes of the files that
the traced layout build of ``d11e51d`` read, and CI compares them
(``make release-inputs-check``). Six of the listed files were not inputs of
the build but the host's network trust set-up, which a machine writes at its
start:

- a Python start-up hook in the site-packages of each of the three Python
  installations that the build runs (``_sandboxing_egress_ca.pth``);
- the certificate bundle of the pyenv Python's certifi package
  (``certifi/cacert.pem``), to which that hook appends the certificate of the
  machine's network proxy;
- certifi's ``__init__.py`` and ``core.py``, which only the hook imports.

Each Python process of the build ran the hook, so the trace saw these reads.
The build itself imports no certifi and opens no network connection. On a
machine whose proxy has another certificate, or that has no proxy, the
comparison fails, and CI with it.

Reproduction
------------

The host files were changed for one process tree only, in a private mount
namespace (``unshare -m`` as root): the bundle without its last certificate
bound over certifi's, and each hook bound to ``/dev/null``. The check of
``8acc190`` then failed::

    differs: /root/.pyenv/versions/3.11.7/lib/python3.11/site-packages/_sandboxing_egress_ca.pth
    differs: /root/.pyenv/versions/3.11.7/lib/python3.11/site-packages/certifi/cacert.pem
    differs: /usr/lib/python3/dist-packages/_sandboxing_egress_ca.pth
    differs: /usr/local/lib/python3.13/dist-packages/_sandboxing_egress_ca.pth
    INPUTS FAIL: 4 of 798 files and 0 of 2 tool versions differ from the lists

On the development machine, whose set-up equals the traced machine's,
``.ci/run`` on clean clones of ``8acc190`` passed twice: in 19 min 15 s in a
folder of its own, and in 17 min 22 s beside the locked limits, where the
sign-off command's lock checks ran and passed. The output of the failing
runs after the power-on check was not available, so the cause is the one
step that fails on this reproduction: the input check is the source
checks' next step after the power-on check, and the only CI step that
compares files outside the repository.

Change
------

- ``checks/build_inputs.py`` leaves the host's network trust set-up out of
  the lists, by path (the hooks, and certifi's package files in any
  site-packages), with the reason in a comment. A list that still holds
  such an entry fails the check, naming the entry.
- ``make release-inputs-prune`` drops such entries from lists that were
  traced before the rule, and adds a header line that says so. It dropped
  the six entries above from ``checks/release-1.3-inputs.txt`` (792 files
  remain); ``tools/release-1.3-tools.txt`` held none. Release 1.2's lists
  stay as traced, as its record; CI does not compare them.
- ``make release-inputs-fault`` (in CI) now also adds the bundle's entry to a
  copy of the list, and the check must fail naming it.
- ``make release-inputs-host`` repeats the reproduction with the new rule:
  the check must pass with the host's set-up changed as above, and fail in
  the same namespace once a listed kit file (the ASAP7 technology LEF) is
  bound to an edited copy. It needs root for ``unshare``, so CI does not run
  it.

Results
-------

On the development machine, with the pruned lists:

- ``make release-inputs-check``: ``INPUTS PASS: 792 files and 2 tool
  versions as listed``.
- ``make release-inputs-fault``: fails on the edited
  ``flow/bev_partition/config.mk`` as before, and on the list with the
  bundle's entry added (``listed, but left out by the lists' rules``).
- ``make release-inputs-host``: ``INPUTS PASS: 792 files`` with the set-up
  changed; ``differs: /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef``
  and ``INPUTS FAIL: 1 of 792 files`` with the kit LEF edited.

CI on a clean clone of ``ff0d774`` (ci-ff0d774-host)
----------------------------------------------------

``.ci/run`` ran on an idle clean clone of ``ff0d774``, beside the locked
limits, with an empty HOME, inside a private mount namespace with the host's
set-up changed as in the reproduction (the bundle without the proxy's
certificate, the three hooks empty). It passed in 16 min 8 s:
``INPUTS PASS: 792 files and 2 tool versions as listed``, both fault runs of
the input check failing as they must, the sign-off command's lock checks
passing, and the speed grade's routed figures as listed in
``signoff/pending`` (setup -41.5 ps with 167 ends, func hold -4.5 ps, shift
hold -100.6/-72.7/-64.9 ps, 1 router violation; partition +10.6 ps).

Not done, and what still fails
------------------------------

- The lists were not traced again; they are the traced lists of
  ``d11e51d`` less six entries. A new trace takes a whole layout build of
  release 1.3 from an empty build folder.
- Every other listed file outside the repository must still match: the
  operating system's libraries and programs, the Python installations, the
  flow scripts, the kit's files and the sign-off command's SDC helper. A
  machine with other versions of any of them fails the check, since the
  released layouts are then not held by the lists, and they have to be
  rebuilt (``make signoff``) and traced again (``make release-inputs``).
- No machine without a network proxy, or with another one, was at hand;
  the mount namespace stood in for one.
