# Cells that layout may not add. The platform sets its own list, so this one goes on the
# command line. DFFHQx4 and the falling-edge flops have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*
