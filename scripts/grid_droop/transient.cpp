// ============================================================================
// transient.cpp  -  fixed-step transient of a supply network pair
// ============================================================================
//
// Unknowns are the fall of each VDD node below its source and the rise of
// each VSS node above its source. Cell capacitance couples a VDD node and a
// VSS node, so the system matrix is G + K/h with both kept symmetric, and a
// cell's droop is the sum of its two unknowns. Backward Euler, one
// factorization for every scenario.

#include <Eigen/Sparse>
#include <Eigen/SparseCholesky>

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#ifdef _OPENMP
#include <omp.h>
#endif

using Matrix = Eigen::SparseMatrix<double, Eigen::ColMajor, int64_t>;
using Vector = Eigen::VectorXd;

// ----------------------------------------------------------------------------
// Input
// ----------------------------------------------------------------------------
static std::string folder;

template <typename T>
static std::vector<T> read_array(const std::string &name, int64_t expected = -1) {
    std::string path = folder + "/" + name;
    std::ifstream stream(path, std::ios::binary | std::ios::ate);
    if (!stream) throw std::runtime_error("cannot open " + path);
    int64_t bytes = stream.tellg();
    if (bytes % static_cast<int64_t>(sizeof(T)))
        throw std::runtime_error(path + " is not a whole number of elements");
    std::vector<T> values(bytes / sizeof(T));
    stream.seekg(0);
    stream.read(reinterpret_cast<char *>(values.data()), bytes);
    if (expected >= 0 && static_cast<int64_t>(values.size()) != expected)
        throw std::runtime_error(path + " holds " + std::to_string(values.size()) + " elements, not " +
                                 std::to_string(expected));
    return values;
}

template <typename T>
static void write_array(const std::string &name, const std::vector<T> &values) {
    std::string path = folder + "/" + name;
    std::ofstream stream(path, std::ios::binary);
    stream.write(reinterpret_cast<const char *>(values.data()), values.size() * sizeof(T));
    if (!stream) throw std::runtime_error("cannot write " + path);
}

static std::map<std::string, double> read_manifest() {
    std::map<std::string, double> values;
    std::ifstream stream(folder + "/manifest.txt");
    if (!stream) throw std::runtime_error("no manifest.txt in " + folder);
    std::string line;
    while (std::getline(stream, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::string key;
        double value;
        if (!(words >> key >> value)) throw std::runtime_error("unreadable manifest line: " + line);
        values[key] = value;
    }
    return values;
}

static double need(const std::map<std::string, double> &values, const std::string &key) {
    auto found = values.find(key);
    if (found == values.end()) throw std::runtime_error("manifest lacks " + key);
    return found->second;
}

static Matrix read_matrix(const std::string &stem, int64_t size) {
    auto pointers = read_array<int64_t>(stem + ".ptr", size + 1);
    auto indices = read_array<int64_t>(stem + ".idx", pointers.back());
    auto values = read_array<double>(stem + ".val", pointers.back());
    std::vector<Eigen::Triplet<double, int64_t>> entries;
    entries.reserve(values.size());
    for (int64_t column = 0; column < size; ++column)
        for (int64_t k = pointers[column]; k < pointers[column + 1]; ++k) {
            if (indices[k] < 0 || indices[k] >= size) throw std::runtime_error(stem + " has an index out of range");
            entries.emplace_back(indices[k], column, values[k]);
        }
    Matrix matrix(size, size);
    matrix.setFromTriplets(entries.begin(), entries.end());
    return matrix;
}

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
struct Pulse {
    int64_t node;
    double start, end, charge;
};

struct Scenario {
    std::vector<Pulse> pulses;
    std::vector<int64_t> wave_nodes;
    std::vector<float> waves;
};

static Scenario read_scenario(int index, int64_t steps) {
    Scenario scenario;
    std::string stem = "s" + std::to_string(index);
    auto nodes = read_array<int64_t>(stem + ".pulse_node");
    auto times = read_array<double>(stem + ".pulse_time", 2 * static_cast<int64_t>(nodes.size()));
    auto charges = read_array<double>(stem + ".pulse_charge", nodes.size());
    for (size_t k = 0; k < nodes.size(); ++k) {
        if (times[2 * k + 1] <= times[2 * k]) throw std::runtime_error(stem + " has a pulse with no width");
        scenario.pulses.push_back({nodes[k], times[2 * k], times[2 * k + 1], charges[k]});
    }
    std::sort(scenario.pulses.begin(), scenario.pulses.end(),
              [](const Pulse &a, const Pulse &b) { return a.start < b.start; });
    scenario.wave_nodes = read_array<int64_t>(stem + ".wave_node");
    scenario.waves = read_array<float>(stem + ".wave", static_cast<int64_t>(scenario.wave_nodes.size()) * steps);
    return scenario;
}

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
int main(int argc, char **argv) {
    try {
        if (argc != 3) throw std::runtime_error("usage: transient FOLDER THREADS");
        folder = argv[1];
        int threads = std::atoi(argv[2]);
#ifdef _OPENMP
        omp_set_num_threads(std::max(1, threads));
#endif
        auto manifest = read_manifest();
        int64_t size = static_cast<int64_t>(need(manifest, "unknowns"));
        int64_t cells = static_cast<int64_t>(need(manifest, "cells"));
        int64_t steps = static_cast<int64_t>(need(manifest, "steps"));
        double step = need(manifest, "step_s");
        int scenarios = static_cast<int>(need(manifest, "scenarios"));

        // Matrices
        Matrix conductance = read_matrix("g", size);
        Matrix capacitance = read_matrix("k", size);
        Matrix system = conductance + capacitance / step;
        Eigen::SimplicialLDLT<Matrix> dc(conductance);
        if (dc.info() != Eigen::Success) throw std::runtime_error("the conductance matrix is singular");
        Eigen::SimplicialLDLT<Matrix> stepper(system);
        if (stepper.info() != Eigen::Success) throw std::runtime_error("the step matrix is singular");
        Matrix history = capacitance / step;

        // Shared vectors
        auto mean_current = read_array<double>("i_mean", size);
        auto steady_current = read_array<double>("i_steady", size);
        auto cell_vdd = read_array<int64_t>("cell_vdd", cells);
        auto cell_vss = read_array<int64_t>("cell_vss", cells);
        auto monitor = read_array<int64_t>("monitor");
        auto tap_pointers = read_array<int64_t>("tap.ptr");
        auto tap_nodes = read_array<int64_t>("tap.idx", tap_pointers.empty() ? 0 : tap_pointers.back());
        auto tap_conductance = read_array<double>("tap.val", tap_pointers.empty() ? 0 : tap_pointers.back());
        int64_t taps = tap_pointers.empty() ? 0 : static_cast<int64_t>(tap_pointers.size()) - 1;
        Vector start = dc.solve(Eigen::Map<const Vector>(mean_current.data(), size));
        const std::vector<double> &steady = steady_current;
        std::vector<double> start_out(start.data(), start.data() + size);
        write_array("u_start.f64", start_out);

        // Own triangular solves on the factor, several scenarios a pass,
        // since the solves are bound by memory traffic over the factor.
        const auto &factor = stepper.matrixL().nestedExpression();
        std::vector<int64_t> lower_pointer(factor.outerIndexPtr(), factor.outerIndexPtr() + size + 1);
        std::vector<int32_t> lower_row(factor.innerIndexPtr(), factor.innerIndexPtr() + lower_pointer[size]);
        std::vector<double> lower_value(factor.valuePtr(), factor.valuePtr() + lower_pointer[size]);
        for (int64_t column = 0; column < size; ++column)
            for (int64_t k = lower_pointer[column]; k < lower_pointer[column + 1]; ++k)
                if (lower_row[k] <= column) throw std::runtime_error("the factor is not strictly lower");
        const Vector diagonal = stepper.vectorD();
        std::vector<double> inverse_diagonal(size);
        for (int64_t i = 0; i < size; ++i) inverse_diagonal[i] = 1.0 / diagonal[i];
        std::vector<int64_t> forward(size), backward(size);
        const auto permutation = stepper.permutationP().indices();
        const auto inverse_permutation = stepper.permutationPinv().indices();
        for (int64_t i = 0; i < size; ++i) {
            forward[i] = permutation[i];
            backward[i] = inverse_permutation[i];
        }
        Matrix history_matrix = history;
        history_matrix.makeCompressed();
        const int64_t *history_pointer = history_matrix.outerIndexPtr();
        const int64_t *history_row = history_matrix.innerIndexPtr();
        const double *history_value = history_matrix.valuePtr();

        const int block = static_cast<int>(manifest.count("block") ? need(manifest, "block") : 8);
        int blocks = (scenarios + block - 1) / block;
        int failures = 0;
#pragma omp parallel for schedule(dynamic, 1) reduction(+ : failures)
        for (int group = 0; group < blocks; ++group) {
            try {
                int first = group * block, count = std::min(block, scenarios - first);
                std::vector<Scenario> set;
                for (int s = 0; s < count; ++s) set.push_back(read_scenario(first + s, steps));
                std::vector<std::vector<float>> cell_max(count, std::vector<float>(cells, 0.0f));
                std::vector<std::vector<float>> cell_time(count, std::vector<float>(cells, 0.0f));
                std::vector<std::vector<float>> worst(count, std::vector<float>(steps));
                std::vector<std::vector<int32_t>> worst_cell(count, std::vector<int32_t>(steps));
                std::vector<std::vector<float>> worst_vdd(count, std::vector<float>(steps));
                std::vector<std::vector<float>> monitored(count, std::vector<float>(steps * monitor.size()));
                std::vector<std::vector<float>> tapped(count, std::vector<float>(steps * taps));
                std::vector<double> state(size * count), right(size * count), work(size * count);
                for (int64_t i = 0; i < size; ++i)
                    for (int s = 0; s < count; ++s) state[i * count + s] = start[i];
                std::vector<size_t> next(count, 0);
                std::vector<std::vector<size_t>> active(count);

                for (int64_t n = 0; n < steps; ++n) {
                    double from = n * step, to = (n + 1) * step;

                    // History and steady current
                    for (int64_t i = 0; i < size; ++i) {
                        double *out = &right[i * count];
                        for (int s = 0; s < count; ++s) out[s] = steady[i];
                        for (int64_t k = history_pointer[i]; k < history_pointer[i + 1]; ++k) {
                            const double *in = &state[history_row[k] * count];
                            double h = history_value[k];
                            for (int s = 0; s < count; ++s) out[s] += h * in[s];
                        }
                    }

                    // Pulses overlapping this step, as average current
                    for (int s = 0; s < count; ++s) {
                        const Scenario &scenario = set[s];
                        while (next[s] < scenario.pulses.size() && scenario.pulses[next[s]].start < to)
                            active[s].push_back(next[s]++);
                        size_t kept = 0;
                        for (size_t k : active[s]) {
                            const Pulse &pulse = scenario.pulses[k];
                            double overlap = std::min(to, pulse.end) - std::max(from, pulse.start);
                            if (overlap > 0)
                                right[pulse.node * count + s] += pulse.charge * overlap / (pulse.end - pulse.start) / step;
                            if (pulse.end > to) active[s][kept++] = k;
                        }
                        active[s].resize(kept);
                        for (size_t w = 0; w < scenario.wave_nodes.size(); ++w)
                            right[scenario.wave_nodes[w] * count + s] += scenario.waves[w * steps + n];
                    }

                    // Solve: permute, L, D, L transposed, permute back
                    for (int64_t i = 0; i < size; ++i)
                        for (int s = 0; s < count; ++s) work[forward[i] * count + s] = right[i * count + s];
                    for (int64_t column = 0; column < size; ++column) {
                        const double *x = &work[column * count];
                        for (int64_t k = lower_pointer[column]; k < lower_pointer[column + 1]; ++k) {
                            double *y = &work[static_cast<int64_t>(lower_row[k]) * count];
                            double l = lower_value[k];
                            for (int s = 0; s < count; ++s) y[s] -= l * x[s];
                        }
                    }
                    for (int64_t i = 0; i < size; ++i)
                        for (int s = 0; s < count; ++s) work[i * count + s] *= inverse_diagonal[i];
                    for (int64_t column = size - 1; column >= 0; --column) {
                        double *x = &work[column * count];
                        for (int64_t k = lower_pointer[column]; k < lower_pointer[column + 1]; ++k) {
                            const double *y = &work[static_cast<int64_t>(lower_row[k]) * count];
                            double l = lower_value[k];
                            for (int s = 0; s < count; ++s) x[s] -= l * y[s];
                        }
                    }
                    for (int64_t i = 0; i < size; ++i)
                        for (int s = 0; s < count; ++s) state[backward[i] * count + s] = work[i * count + s];

                    // Droop at each cell, and the watched nodes
                    for (int s = 0; s < count; ++s) {
                        float step_worst = -1e30f;
                        int32_t step_cell = -1;
                        for (int64_t c = 0; c < cells; ++c) {
                            double droop = (cell_vdd[c] >= 0 ? state[cell_vdd[c] * count + s] : 0.0) +
                                           (cell_vss[c] >= 0 ? state[cell_vss[c] * count + s] : 0.0);
                            if (droop > cell_max[s][c]) {
                                cell_max[s][c] = static_cast<float>(droop);
                                cell_time[s][c] = static_cast<float>(to);
                            }
                            if (droop > step_worst) {
                                step_worst = static_cast<float>(droop);
                                step_cell = static_cast<int32_t>(c);
                            }
                        }
                        worst[s][n] = step_worst;
                        worst_cell[s][n] = step_cell;
                        worst_vdd[s][n] = cell_vdd[step_cell] >= 0 ? static_cast<float>(state[cell_vdd[step_cell] * count + s]) : 0.0f;
                        for (size_t m = 0; m < monitor.size(); ++m)
                            monitored[s][n * monitor.size() + m] = state[monitor[m] * count + s];
                        for (int64_t t = 0; t < taps; ++t) {
                            double current = 0.0;
                            for (int64_t k = tap_pointers[t]; k < tap_pointers[t + 1]; ++k)
                                current += tap_conductance[k] * state[tap_nodes[k] * count + s];
                            tapped[s][n * taps + t] = static_cast<float>(current);
                        }
                    }
                }
                for (int s = 0; s < count; ++s) {
                    std::string stem = "s" + std::to_string(first + s);
                    write_array(stem + ".cell_max.f32", cell_max[s]);
                    write_array(stem + ".cell_time.f32", cell_time[s]);
                    write_array(stem + ".worst.f32", worst[s]);
                    write_array(stem + ".worst_cell.i32", worst_cell[s]);
                    write_array(stem + ".worst_vdd.f32", worst_vdd[s]);
                    write_array(stem + ".monitor.f32", monitored[s]);
                    write_array(stem + ".tap.f32", tapped[s]);
                }
            } catch (const std::exception &error) {
                std::fprintf(stderr, "TRANSIENT ERROR scenarios from %d: %s\n", group * block, error.what());
                failures += 1;
            }
        }
        if (failures) {
            std::fprintf(stderr, "TRANSIENT ERROR %d scenarios failed\n", failures);
            return 1;
        }
        std::printf("TRANSIENT DONE %d scenarios, %lld unknowns, %lld steps\n", scenarios,
                    static_cast<long long>(size), static_cast<long long>(steps));
        return 0;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "TRANSIENT ERROR %s\n", error.what());
        return 1;
    }
}
