# Deliberate test bug: the mesh-stop fill valid pin is moved 0.96 um south on the east edge, past ms_fill_flit[0], for the abstract pin comparison.
/^  PIN ms_fill_valid$/,/^  END ms_fill_valid$/ s/RECT  195\.032 22\.72 195\.102 22\.752 ;/RECT  195.032 21.76 195.102 21.792 ;/
