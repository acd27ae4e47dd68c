# fails: placed.def digest
# file: build/base/flow/placed.def
0,/ PLACED ( / s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /
