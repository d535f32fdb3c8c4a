`define HNS_TB_TOP hns3_tb
`define HNS_TB_DESIGN hns3
`define HNS_TB_SCAN_PORTS 45
`define HNS_TB_CASES "tests/cases3"
`define HNS_TB_CASE_COPIES 3
`define HNS_TB_COUNT_CHECKS 1
`define HNS_TB_RESET_EDGE
`define HNS_TB_DIRECTED

`include "hns_tb.sv"
