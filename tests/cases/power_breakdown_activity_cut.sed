# fails: unparsed line
# file: signoff/fermont_dfe/activity/activity.tcl
500s/ [^ ]*}$/}/
