s/          sampleWrite := s.halfFilling\[h\];/          sampleWrite := s.halfFilling[h] | s.draining[h];/
