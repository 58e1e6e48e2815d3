// Cluster store sizes
`ifndef EVR_PARAMS_VH
`define EVR_PARAMS_VH

`define EVR_SLOTS 2
`define EVR_STORE (`EVR_SLOTS + 4)

`endif
