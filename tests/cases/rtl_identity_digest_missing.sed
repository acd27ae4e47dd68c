# fails: rtl/dfe_lms.sv: is an RTL file of design.json but has no release 1.2 digest
# file: eco/rtl_1_2.sha256
/  rtl\/dfe_lms\.sv$/d
