# Registers whose cone the ECO copies whole from synthesis, with no net of the
# release taken in place of one of the same signature
#
# u_output.clip: the release net that the patch took for the clip condition
# matched it on 2^20 random patterns but not in the proof, and the netlist
# counted every sample in the workload (run eco_clip_count).
u_output.clip
