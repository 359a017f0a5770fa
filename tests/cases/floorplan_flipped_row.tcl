# Floorplan settings with the centre lower row turned the wrong way

# Turn the frame buffer row from R0 to MX, so that its pins face the backs of the centre upper row
source flow/galley_frc/settings.tcl
set macro_rows [string map {"centre_lower R0" "centre_lower MX"} $macro_rows]
