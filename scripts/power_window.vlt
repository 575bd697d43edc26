`verilator_config
// the bench writes the design's inputs through its interface; unless that
// interface is public, the simulator can keep a stale copy of those inputs in
// the design, which the trace then reads
public_flat_rw -module "kdp_ports" -var "*"
