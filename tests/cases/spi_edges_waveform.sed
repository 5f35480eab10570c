s/ -waveform {0.0 55.0}//
