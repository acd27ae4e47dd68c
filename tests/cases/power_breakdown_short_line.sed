# fails: fields where 6 are expected
# file: signoff/fermont_dfe/power/instances.tsv
1000s/\t[^\t]*$//
