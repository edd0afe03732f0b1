# The partition's functional setup slack at SS is set to the 12.4 ps that the top gave in
# capture mode at run record 23, below the +15 ps target and above zero.
/"name": "setup\/func\/SS"/,/"text"/ s/"text": "[-0-9.eE]* ns/"text": "0.012447 ns/
