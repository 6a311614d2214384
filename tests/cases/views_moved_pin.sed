# =========================================================================
#  views_moved_pin.sed                LEF abstract with one pin moved
# =========================================================================

# prof_valid moves 209 M4 tracks up the notch edge, onto a free track
# between prof_bin[4] and prof_bin[5].
/^  PIN prof_valid$/,/^  END prof_valid$/ s/RECT \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) ;/RECT \1 132.576 \3 132.6 ;/
