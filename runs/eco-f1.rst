.. ======================================================================
.. eco-f1.rst    Router faults of the final top's ECO route
.. ======================================================================

====================================================
eco-f1: router faults of the final top's ECO route
====================================================

1. Finding
==========

In run ms-18 the final top's ECO (``eco_final.tcl``) routed 3,697 nets
again. Its detailed route stopped in its third pass with ``DRT-1231``
(no access point for ``u_feature_builder.update_record[99]``'s SI pin),
and ``eco_route.tcl`` then routed every signal and clock net again from
the guides. That route reached 303 faults in its 4th pass and ended its
64th with the same 303 (``reports/.../eco/5_route_drc.rpt``: 138
end-of-line keep-out, 62 recheck, 39 short, 36 metal spacing, 23
end-of-line spacing, 5 cut spacing), nearly all between x = 33 and 60 um
and y = 120 and 210 um, the channel between the record SRAM columns, and
visible as white crosses in ``doc/images/flow_classifier_final_routed.png``.
``eco_route.tcl`` checks that every net is routed but not the router's
fault count, so the ECO step passed. Sign-off's ``routing`` and ``drc``
checks passed on that top (0 violations, 0 shorts). ``drt::check_drc``,
run alone on the ECO's final database (``eco/6_final.odb``) on 2
threads, found 136 faults: 94 end-of-line keep-out, 26 metal spacing, 7
corner spacing, 5 minimum width, 4 end-of-line spacing, and no short.

The base top's ECO routes of runs ms-18 and ms-21 ended with no fault in
the router's count. ``drt::check_drc`` runs on the base top and on the
final partition, started to compare, were killed (exit 137) while the
machine was short of memory, so no figure of that check on a database
that the router called clean was read.

2. Trial
========

``flow/flow_classifier/route_fix.tcl`` (commit d624c6a) ran on a copy of
ms-18's final top on 6 threads: it took the wires off the 51 nets that
check_drc's 136 faults name and routed them again with the rest
standing. The router ended that pass with 0 faults; check_drc then found
91. A second round was stopped at its start, and the script left the
flow (e9ba2f3), since the two checks disagree and a stage judged by one
of them cannot be told right.

3. Open
=======

Whether the 136 faults that check_drc reads on the final top are real
rules of the ASAP7 technology that sign-off's deck does not carry, or
artefacts of check_drc on a filled database, was not found. The release
1.2 top is the one with them.
