====================================================================
r16 : hold repair by ECO on the routed database
====================================================================

Sign-off had read the worst hold slack at +7.6 ps (r13) and +5.3 ps (r14),
on input ports and scan inputs. The clock tree stage repairs hold to 15 ps
and global routing to 10 ps on estimated parasitics, and the extracted
layout then reads up to 8 ps less. A top that times the block flat is
expected to read hold inside the block a few picoseconds worse still, so
the block keeps a margin of at least 10 ps in every mode at both corners.

Cause and fix
=============

The margin is lost between the global route estimate and extraction, so it
is restored where the real parasitics are known. The ECO stage 5_3_eco now
reads the routed database with the SPEF of 5_2_route (extracted in a
session of its own), repairs hold in both corners to 15 ps with the
functional SDC and ``scan_en`` released, locks every existing cell while
the new buffers are legalized, and routes again only the nets whose pins
or cells changed. The stage replaces the earlier reroute of two named nets,
whose names belonged to one database.

The first attempt extracted in the same session, and the detailed router
then saw about 890,000 violations, because extraction drops the router's
patches from the database in memory::

    Completing 100% with 892325 violations.

With the extraction moved to its own session, the router converged::

    [INFO RSZ-0046] Found 236 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 156 hold buffers.
    eco: 453 nets to route again
    [INFO DRT-0199]   Number of violations = 250.
    [INFO DRT-0199]   Number of violations = 0.

Results
=======

The trial ran on the routed database of a second build of commit 2bda544
in the working folder. Figures are the project's own STA on the extracted
layout before and after (func mode, scan_en held at 0 in the figures).

==========================  ===============  ===============
figure                      before (5_2)     after (5_3_eco)
==========================  ===============  ===============
hold, worst at FF           +7.3 ps          +15.0 ps
hold, worst at SS           +6.3 ps          +21.6 ps
endpoints under 10 ps (FF)  5                0
setup, worst at SS          +48.2 ps         +48.2 ps
loop_beam0 setup SS / FF    +91.5 / +432.9   +91.4 / +432.8
loop_beam1 setup SS / FF    +75.9 / +411.5   +75.9 / +411.5
cells / HB delay cells      37,940 / 3,283   38,168 / 3,511
cell area                   5,665.1 um2      5,688.4 um2
SLVT cells                  2,902            2,902
==========================  ===============  ===============

The repair log counts 156 hold buffers, while the database holds 228 more
HB cells, so some repairs are chains of two or more. The shift mode read
+15.0 ps at FF and +24.1 ps at SS after the stage. The stage took about
14 minutes on 6 threads, most of it in detailed routing.
