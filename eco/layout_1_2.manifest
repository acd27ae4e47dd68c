commit 2db89d907fc5b7efae32e09e123373d55384e086
dirty no

file                 bytes sha256
final.def         67417738 13ab7142fde5aab3dc7bafd8352c8f7956bf384ec2acc811bd5fc4901bdfc5a3
final.v           10195006 625e40e2e7a74dcaaa593448f550d937d1b298ad982045f9f831971a276c4313
placed.def        16208723 f83468aa8abe6cfbe81265bbede28227639ec399f2044b38173f201d712e92c2
scan_chains.txt     298004 984e36b6163308556173ca985817ac89fee1d178c0f18b6f4d93e81b66c70feb
fermont_dfe.v      9288559 5abb0f936363fab75279d43ddf223071d504485c695c7219020e2ca4878f3e94
