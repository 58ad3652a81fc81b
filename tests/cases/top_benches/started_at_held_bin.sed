# NCO that sets started at every edge where the count shows bin 3, so a count held there clears the first frame's mark
/^        reading <= frame_go;$/a\
        started <= started | frame_go;
/^      end else begin$/d
/^        started <= started | reading;$/d
