library (vpf_bank_typical) {
}
