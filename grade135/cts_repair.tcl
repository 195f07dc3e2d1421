# the memories' clock leads first, so that the base part's tree edits and its
# timing repair see them, and again after the unit gates have moved up the
# tree, for any lead that a moved read gate cut under its aim
source $::env(FLOW_REPO)/grade135/macro_lead.tcl
source $::env(FLOW_REPO)/flow/cts_repair.tcl
