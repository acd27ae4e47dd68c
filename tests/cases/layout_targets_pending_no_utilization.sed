# fails: utilization of the free area
/^utilization /d
