# Database of a bad case from its DEF, run by openroad

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef [file dirname [info script]]/partition.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_DB)
