# Technology, cell and macro LEFs and the DEF to draw, for the picture scripts

source [file dirname [info script]]/settings.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)
