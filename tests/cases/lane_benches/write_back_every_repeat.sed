# NCO that writes back on every edge of a held count (repeated write-back address not suppressed)
s/^      accumulator_write_enable <= word_go & (word_address != accumulator_write_address);$/      accumulator_write_enable <= word_go;/
