# laypnr fits its placement and route estimates to the extraction rules once they are named, so
# that repairs see the same wires as the timing after routing. Other tools lack the command.
if {[info commands set_extraction_rules_file] ne ""} {
  set_extraction_rules_file $rcx_rules
}
