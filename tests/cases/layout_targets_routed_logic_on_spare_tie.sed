# fails: every spare cell in use named in the ECO list
s/ ( u_decision_out\._1085_ A )//
s/^\( *- spare_10_low_0\) (/\1 ( u_decision_out._1085_ A ) (/
