s/  closeNow := (ready\[0\] | ready\[1\]) \& !drainActive \& !pending;/  closeNow := (ready[0] | ready[1]) \& !drainActive;/
