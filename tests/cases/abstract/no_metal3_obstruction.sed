/^  OBS$/,/^  END$/{/^    LAYER Metal3 ;$/{N;d;}}
