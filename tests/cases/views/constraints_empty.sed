# the constraints view written empty
# view: vdsp.sdc
# expect: ^FAIL view/vdsp.sdc .*is empty
d
