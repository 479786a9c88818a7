# Parasitics of the routed block for the hand-off, in the open extractor from the routed DEF

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The kit's own resistances, which its RC script
# sets in kOhm once a Liberty file has set the command units, go into the database in ohms,
# rounded to the 0.1 mOhm that the script states, since the conversion leaves float noise.
read_liberty $::env(EXTRACT_UNITS_LIBERTY)
source $platform/setRC.tcl
set cuts 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    $layer setResistance [expr {round([$layer getResistance] * 10000.0) / 10000.0}]
    puts "extract: cut [$layer getName] [$layer getResistance] ohm"
    incr cuts
  }
}
if {$cuts == 0} {
  error "the kit's RC script set no cut resistance"
}

# One set of extraction rules serves every corner of this kit
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
