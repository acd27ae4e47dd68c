# ANTENNAS
# Diodes go in with 30% in hand below each ratio, because the detailed
# routes climb the layers in other places than the global ones.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
