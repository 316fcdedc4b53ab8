# The q+8 threshold rows read the registered selection of the candidate's pair, where
# release 1.0 read the event copy of THRESHOLDS.
u_config_copy.copy_loose u_readout.u_isolation.loose_select 8
u_config_copy.copy_tight u_readout.u_isolation.tight_select 8
