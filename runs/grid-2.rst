Power grid over the macros
==========================

The first whole sign-off run (signoff-1) measured a static drop of 16.1% on
VDD and 11.9% on VSS at SS, against 3% (18.9 mV), worst at tag way 0.

Sign-off feeds each macro's M4 supply rails at their middle. A tag macro
draws about 14 mA (its Liberty power on the workload plus the
specification's 4 mW estimate). That current ran along the rail to two M5
straps 0.12 um wide, two V4 cuts of 11.8 ohm at each crossing, up to 7 um of
thin M5 to the one core M6 strap over the macro, about four V5 cuts in all,
and 5 um of M6 to the core's M7 straps, 10.8 um apart. The standard cells
beside the tags shared those straps and dropped about 31 mV.

Each macro master now has a grid of its own: M5 straps 0.312 um wide (five
cuts per crossing), M6 0.288 um and M7 0.544 um joined to the M8 mesh, in VSS
and VDD pairs centred on the macro, with pitches of 2.16 um over the tags,
2.7 um over the two trainer tables and 4.32 to 5.4 um over the data macros,
whose current density is a third of the tags'. The tags' halo is 0.3 um, so
the straps of back-to-back neighbours are not cut away. The core's M5 to M7
pitch is halved to 5.4 um. About 30 variants were judged first with the
router's own grid analysis set up as sign-off sets it, which then predicted
sign-off's figures exactly.

================================= ===================== =====================
Figure                            signoff-1             after
================================= ===================== =====================
drop on VDD                       16.15% (101.7 mV)     2.30% (14.5 mV)
drop on VSS                       11.86% (74.7 mV)      2.34% (14.7 mV)
worst standard cell               about 32 mV           14.1 mV
setup slack at SS                 +19.3 ps              +71.7 ps
hold slack at FF                  +8.9 ps               +1.2 ps
router markers, DRC               0, 0                  0, 0
signal wire                       288.2 mm              290.3 mm
================================= ===================== =====================

With the M8 and M9 mesh taken as ideal a tag drops about 4 mV, so most of
what is left lies in the mesh between the feed points, 30 um apart. The
kit's unjudged stock DRC markers rose from 43,718 to 76,632, mostly via
rules that grow with the number of cuts. Hold at FF is now thin on the
scan-input path into the in-flight entries.
