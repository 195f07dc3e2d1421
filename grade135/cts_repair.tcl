# the memories' clock leads first, so that the base part's tree edits and its
# timing repair see them
source $::env(FLOW_REPO)/grade135/macro_lead.tcl
source $::env(FLOW_REPO)/flow/cts_repair.tcl
