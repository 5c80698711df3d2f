library (vpf_bank_slow) {
}
