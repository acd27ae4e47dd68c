# fails: pin positions
/^  PIN dec_valid$/,/^  END dec_valid$/ s/RECT .*;/RECT  1935.6 10.0 1936.32 10.2 ;/
