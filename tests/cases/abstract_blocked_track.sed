# Deliberate test bugs: one request flit pin is moved to M5, and an M7 obstruction is drawn over the reserved track at x = 96.016 um.
/^  PIN hn_req_flit\[5\]$/,/^  END hn_req_flit\[5\]$/ s/LAYER M[46] ;/LAYER M5 ;/
/^  OBS$/,/^  END$/ {
  /^    LAYER M7 ;$/a\     RECT  96 0 96.032 130.41 ;
}
