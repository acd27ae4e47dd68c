# fails: keep-out blocked on Metal3
/^  OBS$/,/^  END$/ {
  /LAYER Metal3 ;/,/LAYER/ {
    /RECT/d
  }
}
