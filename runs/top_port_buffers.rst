=========================
Top: port buffers
=========================

1. Cause
========

Sign-off asks for a buffer at every port that switches, and the lane's
third whole run failed on 86 ports without one. The flow now buffers every
port before the tree, at both levels. At the top, where the 130 fragment
pins stand 0.46 um apart on Metal2 and Metal4 in the 60 um channel between
``u_lane0`` and ``u_lane1``, the buffers were legalized side by side in
the channel's bottom rows. Every pin's wire then had to jog on Metal3 to
its buffer and back, and detailed routing stalled at about 120 faults
after eleven rounds, 78 of them within 50 um of the channel's south end
and most of the rest at the corridor's mouth beside the color pins. The
run was stopped.

2. Fix
======

Each port buffer is moved inward from its pin before legalizing. The first
stands 20 um in, and the distance steps by two rows from one pin to the
next along the edge, over twelve steps, so that neighbouring buffers stand
in different rows and each wire runs straight in on its pin's track.

3. Result
=========

Both runs placed the same top around the same lane.

==============================  ================  ================
Figure                          Next to the pins  Stepped inward
==============================  ================  ================
Tracks over adjusted capacity   639               0
Router violations               about 120,        0
                                not closing
Setup WNS, slow (ns)            not routed        +0.052
Hold WNS, fast (ns)             not routed        +0.087
==============================  ================  ================
