library (tiny_slow) {
}
