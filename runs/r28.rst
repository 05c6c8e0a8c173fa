====================================================================
r28 : releases 1.0 and 1.1 rebuilt with the grade's shared scripts
====================================================================

Commit d75e70b changed the flow scripts that release 1.0 and the ECO share
with the grade: each new setting is read from the environment and keeps
the 1.0 value when it is not given. To see that 1.0 and 1.1 still rebuild
unchanged, the commit was cloned into an empty folder with an empty build
folder, and ``make eco-layout`` then ``make check-digests`` ran under the
minimal environment of run r21.

The check compared the final DEF and netlists with the digests committed
from the release runs r19 and r25, and all four were equal.

::

    PASS build/flow/6_final.def: 44de9e0d2c49df423862f79891454fa3823d0a489c1f6972cd73833df54dacef
    PASS build/flow/6_final.v: c029b8611b52ac687814651a53e0d3d4b4ed1f3498897eaefd0b4c5097e7bb07
    PASS build/eco/flow/6_final.def: ac4b883f6fa5a68382502bb5e0211b06ce114a5669c283b1ece3561006f220b8
    PASS build/eco/flow/6_final.v: 6f121baab9b65bc07e65d1489cbfa8abc253c7d9e3169a9b06c1000d438f2438
    check_digests: 4 of 4 files equal their releases

The later commits added two more settings to the shared scripts
(``CTS_OWN_BUFFER`` and ``ECO_HOLD_MARGIN``), with the 1.0 values as their
defaults. They were not rebuilt by this run, and the release run judges
them.
