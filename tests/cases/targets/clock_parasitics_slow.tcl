# the extracted parasitics missing
set corners {slow}
set spef build/targets/absent.spef
