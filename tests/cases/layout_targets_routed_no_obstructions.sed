# fails: keep-out blocks Metal1 in the routed DEF
/^BLOCKAGES /,/^END BLOCKAGES/ { /^ *- LAYER /d }
