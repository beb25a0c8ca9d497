s/    elsif s.slot = SAMPLES \& s.step = 4 then/    elsif s.slot = SAMPLES \& s.step = 5 then/
