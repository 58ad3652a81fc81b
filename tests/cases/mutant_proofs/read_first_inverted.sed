# NCO whose read_first takes the inverse of frame_first, so every frame after the first starts at zero phase
s/^      read_first <= frame_first;$/      read_first <= ~frame_first;/
