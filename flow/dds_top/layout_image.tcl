# Writes a picture of IMAGE_DB to IMAGE_PNG. KLayout reads the layout as a
# DEF with the database's own LEFs, written beside the picture. The paths
# are made absolute, because KLayout looks for LEFs from the DEF's folder
# and would draw no cell at all from a relative path.
read_db $::env(IMAGE_DB)
set stem [file normalize [file rootname $::env(IMAGE_PNG)]]
write_def $stem.def
set lefs [list $stem.tech.lef]
odb::write_tech_lef [ord::get_db_tech] $stem.tech.lef
foreach lib [[ord::get_db] getLibs] {
  set lef $stem.[$lib getName].lef
  odb::write_lef $lib $lef
  lappend lefs $lef
}

exec klayout -zz -rd def_file=$stem.def -rd lef_files=[join $lefs] -rd png_file=$stem.png \
  -r [file join [file dirname [info script]] layout_image.py]
file delete $stem.def {*}$lefs
