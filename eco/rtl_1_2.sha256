# Digests of the RTL of release 1.2 (commit 2db89d9), written by make base-rtl-digests.
2a31118552c1cc2fd22a29974224ae34fb745ce1b5222214a361d799b482fb80  rtl/dfe_axil_slave.sv
939fa56ad1a5442b7fd036727845ddf567a86d26c593f38c4babb19c5180bf9f  rtl/dfe_clock_gate.sv
eca197605169e8975990267b13ee3a73d3633e52ca790df44b33bee04670e545  rtl/dfe_coef_store.sv
05a864dae4a88fd6b1eb10806447d03d96214f1228b3c3abd35f9e34a8b79924  rtl/dfe_config.sv
27fd9c71275a024ece7783004990412c293cafcedb9bad9e520d1646e6d36906  rtl/dfe_decision_out.sv
e1f19bef5486345b93a157afd503b5864d3f2276575b126957f206e1de215b42  rtl/dfe_equalizer.sv
d13f22dc8230ae32acab49dedc92c77c2e6d24edc449a1585397bd31aaa4e8f2  rtl/dfe_fbf_slicer.sv
023e645e56915a257965c1ea765e21914bbf29119675e9e0f5a7d8f1eaa4f6d5  rtl/dfe_ffe.sv
92adfd25e46d218815cd865ac67dd3785cf4d30cb1d731230b9bb37526bccbb0  rtl/dfe_lms.sv
f599601eb9beae729e763edebe7aa89ac86257af003e39f2a80f7f8cf0d8d5f5  rtl/dfe_pkg.sv
8354e68f1bcb3bb8497b71066c884532d398fdb549f8c8e064f935888b8a922e  rtl/dfe_sample_fifo.sv
de3b07aed0519adfe99dfe9025506db6d9fd9f599396c2916c74b735da3becf2  rtl/dfe_sequencer.sv
4be2c894816177d3877c8333db740569e2d48b88b5b9adcccd2cf3bf8ab1110d  rtl/dfe_sram_512x64.sv
4b8dbe81e58f7814a3e7738aa3ff43a09fed2ab78de24e08a94f2de32e55097a  rtl/fermont_dfe.sv
