# Input time stage whose launch_mute ignores go_word (stuck at 1 in ~go_word)
s/^      launch_mute <= mute_word | ~go_word;$/      launch_mute <= mute_word | ~1'b1;/
