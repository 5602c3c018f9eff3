library (ase_dummy_slow) {
  cell (ase_dummy) {
    area : 100 ;
  }
}
