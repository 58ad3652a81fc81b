# NCO that sets started on every edge, bin 3 among them, so a count held at bin 3 clears the first frame's mark on its third edge
/^      end else begin$/d
/^        started <= started | reading;$/{
N
s/^        started <= started | reading;\n      end$/      end\
      started <= started | reading;/
}
