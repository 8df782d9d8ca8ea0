Spine height
============

New ingress views moved the top's overflow from 0 to 46 tracks, all in one
column at x = 222 um, where the east tiles' first pins meet the spine. The
spine's usable capacity came out at about 24 tracks per um rather than the
planned 30, so the spine got 2.16 um more through the ingress height.

=======  ==============================  ========  ========
level    change                          WNS (ps)  overflow
=======  ==============================  ========  ========
top      new ingress views               +310.7    46
ingress  strip 2.16 um taller            +85.3     8
top      spine 44.5 to 46.6 um, die      +328.8    4
         334.1 x 222.8 um
=======  ==============================  ========  ========

The 3:2 die grew to 334.1 x 222.75 um.
